flow-19: a last ECO round on flow-18's flavour-stage database
=============================================================

flow-19 is ``make final views`` in flow-18's clone at commit 218b711,
``FLOW_THREADS=8 ROUTE_THREADS=12``, 57 minutes. That commit adds the fix
stage (``flow/eco_fix.tcl``, ``flow/route_fix.tcl``) between the flavour
stage and the final stage. No input of the stages up to the flavour stage
changed, so their databases are flow-18's (the stamps kept them), and the
run made the fix stage, the final stage and the views. Figures are from
the stages' logs unless a line says sign-off.

Why
---

flow-18 missed three sign-off checks by small margins (runs/flow_18.rst),
and the fix stage's timing of flow-18's flavour-stage database read the
misses as sign-off did: setup -7.7 ps (sign-off -8.3 ps) and slew 323.6
ps at FF on the same pins, and port register offsets within 2 ps of
sign-off's (``fg_wdata[236]`` +57.1 against +56.4 ps, the classify pin
valid flop +44.6 against +46.3 ps). Their causes, read from the paths:

* ``layer_ready`` to ``layer_data[8]``: the last repair buffer of the
  ``layer_ready`` fan-out, a BUFx16f, drives 75 AO21 loads in one row
  over 42 um; the route gave the far loads 95 ps of wire delay and 322 ps
  of slew at FF.
* ``fill_valid`` to fill pin gate 15 and its copy: the enable runs 93 um
  from the fill-valid logic through two buffers, and the ICGx5's setup
  time is 67 ps; the gates' 32 flops sat 26 ps before the clock's mean.
* ``fg_wdata[236]``: its whole fill-clock leaf arrives 57 ps after the
  mean; it is the only port register on that leaf.
* the classify pin valid flop: its clock gate, an ICGx5 with this one
  flop, took 48 ps with a 93 ps clock edge.
* clock-pin slew (80.2 ps at TT): a queue entry leaf buffer stood at one
  corner of its 35 loads.

Fix stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - flow-19
   * - database read
     - setup -7.7 ps (TNS -16.2), hold +5.4 ps, 10 slew violations
   * - late port registers
     - ``fg_wdata[236]`` hung on its leaf buffer's input net, 38.0 ps
       earlier (its leaf, 66.2 ps earlier, would have left a data pin
       with less than 3 ps of setup); the classify control gate ICGx5 to
       ICGx1, 13.8 ps earlier
   * - gate enables
     - a BUFx4 ahead of fill pin gate 15 and of its copy (enables -4.2
       and -4.4 ps, 16 early port registers each)
   * - clock buffers
     - three moved to their loads' centre: the queue entry leaf (89.5 ps
       at SS, 20.8 um), a foreground address leaf (65.4 ps, 17.2 um) and
       the port register tree's buffer above the ready flops (92.7 ps,
       10.3 um)
   * - estimate after the clock edits
     - no port register beyond 44 ps (worst fill pin data +42.7 ps)
   * - wide nets split
     - five nets, 18 BUFx6f: the 75-load ``layer_ready`` net (313.5 ps
       at a load), a 69-load net (301.1 ps) and three nets with a load
       within 10 ps of setup behind 60 to 86 ps of wire
   * - hold repair
     - 24 buffers (the fill pin data flops behind gate 15, whose clock
       came later, and a scan link into ``fg_wdata[223]``)
   * - estimate after repair
     - setup +4.7 ps, hold +5.0 ps, no slew violation
   * - touched nets
     - 89 (45 had wires); 366 cells added, changed or moved
   * - route
     - 42.3 min, 0 violations, 700,290 um
   * - final report
     - setup +3.5 ps at SS, hold +3.7 ps at FF, 78,516 cells (RVT 90.5%,
       LVT 7.4%, SLVT 2.2%)

On the way: a first version of the clock rule took every tree buffer with
a slow load and moved 48 of them, the SRAM clock buffers among them,
since it counted loads of any kind; sign-off's clock-pin slew counts
register clock pins only, and so does the rule now. The wide-net buffers
were first made before the incremental global-route session, and 9 of
their 30 nets got no guides from it; made inside it, all got guides.
Setup repair with buffering turned the gate 15 enables from -4.4 ps to
-14.7 ps of estimate, so the stage has none.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` in the same clone at commit
8e15be9 (flow-19's views committed), with the locked limits file beside
it, ``SIGNOFF_CORES=8``, 18 minutes: **SIGNOFF FAIL**, 26 checks passed;
failed: slack and electrical, each only because its pending row of
flow-18 had nothing left to stand for ("nothing fails under the pending
row: remove the row"); open: clocks (not applicable: frozen, antenna,
levels, faults, record).

* slack: setup +3.0 ps at SS (``fill_valid`` to fill pin gate 12),
  +103.1 ps at TT, +151.0 ps at FF; hold +4.4 ps at FF (``fill_data[510]``
  to ``pin_data[510]``), +10.5 ps at SS, +7.5 ps at TT.
* electrical: no pin over at any corner; worst slew 286.1 ps at FF,
  279.6 ps at SS.
* clocks: port skew 42.4 ps at SS, 38.4 ps at TT, 34.3 ps at FF (worst
  ``pin_data[242]``), 0 of 916 port registers over 44.45 ps. Clock-pin
  slew 95.7 ps at TT on 3 of 9,914 pins, against 60 ps: the camera,
  background and fill ready flops (95.7, 74.3 and 60.1 ps), the loads of
  the port register tree's buffer that the stage had moved to the centre
  of a 111 x 62 um spread. No other register pin is over 55 ps.
* passed as on flow-18: power 73.99 mW, ir (VDD 1.72%, VSS 1.51%), drc,
  LVS, routing, gate-level bench (24 of 24), mutants (the same three
  survivors) and the rest.

Own checks: all passed (floorplan and scan chains, clock-gated share
99.7%, SLVT share 2.2%, the four-state check, latency 7 cycles at full
rate, the shift-reset proof, scan shift of 9,916 bits, power ratios idle
8.1% and decomposition 32.0%).

Next
----

The clock rule now leaves a buffer whose loads spread over 60 um in place
and gives each of its registers over 62 ps at SS a BUFx4f beside its
clock pin (commit 73217d5); that run is flow-20 (runs/flow_20.rst).
