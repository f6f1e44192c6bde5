flow-18: the register port's field sampling, laid out again
===========================================================

flow-18 is ``make final views`` in a fresh clone with an empty build
folder, ``FLOW_THREADS=8 ROUTE_THREADS=12``, after the register port front
end was changed (commit 97154cc): the request's write enable, address and
data are now sampled at the edge that first samples ``reg_req`` and held
while it stays high, so an access starts with the fields of its own
request. The change adds 39 flops and one clock gate on ``reg_clk``, so
the design was synthesized and laid out again rather than patched by an
ECO. The clone was moved forward while the run went on: synthesis to the
ECO ran at 97154cc, the trim stage at 9bd0c54 and, after it failed, again
at a99c2cd; no input of the earlier stages changed between those commits
(only the testbench, the latency check, documents and ``eco_trim.tcl``).
Figures are from the stages' logs unless a line says sign-off.

Why
---

With a host that is reset together with the register port, a reset
falling in the first two ``reg_clk`` cycles of an access started a write
with the host's reset values: the hold register loaded the fields one
cycle after the request was first sampled. The ``reset_reg`` run now
sweeps the fall in 1 ns steps over the first three cycles of a write and
of a read, for a host reset asynchronously (``reg_req`` and the fields
change at the fall) and one reset synchronously (they change after its
next edge), and reads every register back. On the RTL before the change
it failed with ``BLEND`` read as 5 (the host's reset value) instead of 2;
after it, 50 of the 60 writes are performed (the other ten lose their
request before it is sampled) and no other register changes. The same
run passed on flow-18's synthesized netlist (Verilator, random initial
state, 3.7 s). The core side of the crossing (``reg_file``) reads the
hold register only after the synchronized request, and no other input of
the block samples a request and its data at different edges.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - flow-18
     - flow-17
   * - synthesis (cells, flops)
     - 62,829, 9,914
     - 62,265, 9,875
   * - placement (setup / hold WNS, cells)
     - +20.0 ps SS / -2.5 ps FF, 64,728
     - +19.4 ps / -2.3 ps, 64,172
   * - clock stage (setup WNS / TNS, hold WNS, cells)
     - -20.5 / -60.3 ps, +14.3 ps, 75,946; 3 port flops beyond 44.45 ps,
       worst +62.6 ps
     - -9.0 / -21.1 ps, +16.5 ps, 73,842; 49 beyond
   * - global routing after repair
     - -34.1 / -496.9 ps, -7.7 ps, 77,887 cells; 0 overflow
     - -15.2 / -82.4 ps, -5.2 ps, 75,249
   * - detailed route
     - 44.3 min, 0 violations, 704,331 um
     - about 50 min, 0 violations
   * - ECO, first extraction
     - setup -46.6 ps, hold -12.4 ps, 89 slew violations; 332 hold
       buffers, 3,654 nets touched; estimate -21.4 ps (one endpoint)
     - -14.7 ps, -22.9 ps, 39
   * - ECO route
     - 45.4 min, 0 violations, 700,093 um
     - about 50 min
   * - trim stage, ECO database extracted
     - setup -52.5 ps (TNS -337.3), hold +3.3 ps; 891 port registers,
       17 beyond 40 ps, worst ``u_decomp.u_classify.pin_valid_reg``
       +43.9 ps
     - -14.9 ps, -8.4 ps; 56 beyond 40 ps
   * - trim stage, after repair (estimate)
     - setup -14.3 ps (18 endpoints, fill pin gate enables), hold
       +10.1 ps
     - +15.2 ps, +10.3 ps
   * - trim route
     - 49.1 min, 0 violations, 700,070 um
     - 51.4 min
   * - Vt stage
     - trim database read -41.2 ps / +6.8 ps; 6 clock buffers and 69
       data cells one flavour faster; setup -7.7 ps (TNS -16.2 ps, 24
       endpoints), hold +5.4 ps; 32 port registers beyond 40 ps in the
       flow's timing, worst ``u_warp.fg_wdata[236]`` +57.1 ps
     - -20.6 / +3.8 ps; +8.3 ps, +3.8 ps

Trim stage
----------

The first trim run hung ``u_decomp.u_classify.pin_valid_reg`` (+43.9 ps,
the only load of the classify control gate, which captures
``bg_valid``) one level up, onto the gate's own clock net. The round's
tree had the clock gate as a node like a buffer, so the move bypassed the
gate: a functional change. The touched-net route then stopped with
DRT-0222 (the gate's output pin, now without a load, was visited by no
guide), and so did the full reroute behind it. Commit a99c2cd lets a
branch pass buffers only; in the second run the register had no move.
That run moved fill pin gate 7 one level up (estimate 50.8 ps earlier,
0 port registers beyond 40 ps) and the driver of the classify pin gate's
enable (``_108183_``, an AO21 48.9 um from the gate, -21.7 ps) beside the
gate. Repair resized 13 cells and swapped 11 pin pairs for setup, to
-14.3 ps in its estimate, with the fill pin gate enables from
``fill_valid`` left (worst ``g_pin[15]`` copy 1). The routed result read
-41.2 ps setup, and the clock move came out far from its estimate: the
Vt stage found 35 port registers beyond 40 ps, worst
``u_warp.fg_wdata[236]`` at +78.5 ps.

Vt stage and final report
-------------------------

The Vt stage swapped six clock buffers above late port registers (the
fill leaf above ``fg_wdata[236]`` to SLVT, two output queue entry
branches and the pair valid branch) and found no faster flavour for the
fill pin gates 7 and 8 and the classify control gate, which are ICGx5
cells. Its data swaps took setup from -41.2 ps to -25.7, -7.9 and -7.7 ps
in five rounds (69 cells: 62 LVT, 7 SLVT). The final report read setup
-7.7 ps at SS (TNS -16.2 ps) and hold +5.4 ps at FF, with 78,472 cells
(RVT 90.5%, LVT 7.4%, SLVT 2.1%).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` in the same clone at commit
0877bd7 (flow-18's views committed), with the locked limits file beside
it, ``SIGNOFF_CORES=8``, 20 minutes: **SIGNOFF FAIL**, 26 checks passed,
failed slack, clocks and electrical (not applicable: frozen, antenna,
levels, faults, record; the record check wrote flow-18's figures into
``runs/signoff.csv``). Every own check passed (make stopped with status 2
on the sign-off verdict alone).

* slack: setup -8.3 ps at SS on 3 of 22,227 endpoints (TNS -18.0 ps):
  ``layer_ready`` to ``layer_data[8]`` and ``fill_valid`` to fill pin
  gate 15 and its copy (-5.0, -4.8 ps); +66.3 ps at TT and +95.1 ps at
  FF. Hold +5.4 ps at FF (``fg_wdata[343]`` to ``fg_wdata[345]``, a scan
  link), +11.4 ps at SS, +13.7 ps at TT. The ``layer_ready`` path runs
  through ``wire26148``, a BUFx16f on 75 loads, whose wire adds about
  135 ps ahead of the AO21 at ``layer_data[8]``.
* clocks: port skew 56.4 ps at SS (``fg_wdata[236]``, mean 561.1 ps,
  2 of 916 over), 54.1 ps at TT and 49.5 ps at FF against 44.45 ps;
  clock-pin slew 80.2 ps at TT on 24 of 9,914 pins
  (``u_warp.u_queue.entry[374]``). The ``reg_clk`` port registers, the
  new field registers among them, are within 5.4 ps of their mean.
* electrical: slew at FF 323.6 ps on 10 pins against 320 ps, the far
  loads of the same 75-load net; SS and TT pass.
* passed: lock, rebuilt, size, structure, bench (16 of 16), crossings
  (6 of 6), equivalence, design, coverage, LVS, placement, grid, RTL,
  parasitics, corners, power (73.97 mW), gate-level bench (24 of 24),
  macros, ir (VDD 1.72%, 12.0 mV; VSS 1.51%, 10.6 mV), drc (no judged
  marker), mutants (the same three survivors), routing, constrained,
  exceptions, sdc and goals.

Own checks: floorplan and scan chains, clock-gated share 99.7%, SLVT
share 2.1%, the four-state check, latency (7 cycles at full rate, 9 after
a two-cycle ``pix_ready`` dip, 9 on the stress runs), the shift-reset
proof, scan shift through every chain (9,916 bits) and power (cells
27.64 mW at TT on full load; idle 8.1% and decomposition 32.0% of it).

What is left
------------

The layout of the changed RTL misses three sign-off checks by small
margins, and no further routed round has been run. The
causes are the ones that earlier runs listed as weaknesses: the repair
rounds estimate rerouted wide fan-out nets too low (the 75-load
``layer_ready`` net here), and the trim round's clock moves are judged on
estimates of the moved clock nets (fill pin gate 7). A next round would
buffer the ``layer_ready`` net by its loads' places, move fill pin gate 7
back and re-time its flops, and rebalance the output queue entry
branches; each needs a routed round of about an hour.

flow-19 and flow-20 (runs/flow_19.rst, runs/flow_20.rst) carry on from
this run's flavour-stage database with a last ECO round, the fix stage;
flow-20 reaches SIGNOFF PASS.
