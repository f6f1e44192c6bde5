flow-13: port gates driving their flops, constraints after parasitics, a top VDD strap
=======================================================================================

flow-13 is ``make final`` and then ``make signoff`` in a fresh clone, with
``FLOW_THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=8``. Synthesis to placement
ran at commit bdba13c; the clock stage ran at commit 1ed0596 (first try,
kept as a record) and again at commit 858c808, from which the run went on
to the final database. Figures below are from the stages' own reports
(``reports/*.metrics``) unless a line says sign-off.

What changed against flow-12:

* Constraints: every stage after the tree reads the SDC once its
  parasitics are in (placement estimate, global routes or extraction), so
  that ``at_mean_arrival`` picks the port budgets' reference register on
  the wires that the stage times (flow/setup.tcl ``open_stage``). flow-12
  read it on wire-less latencies, and its final report read -132.3 ps on
  the fill gate enables where sign-off read -38.4 ps.
* Grid: one more VDD strap on M8, 0.288 um wide, centred 1 um above the top
  VSS strap at y = 173.76 um. flow-12's worst VDD drop, 3.04% at
  (19.2, 173.6) um, lies at the top of the channel between the two tile
  buffers, whose top VDD strap of the pitch lies 7.2 um below the core's
  edge (VSS: 1.6 um). A 0.576 um strap there was left out by the grid
  builder for its spacing to the VSS strap (trial on flow-12's floorplan:
  no shape written); at 0.288 um it is built with 47 stacks from M5 and 13
  vias to M9.
* Clock stage: the gates enabled from a data input port with at most 48
  flops (20 gates: the 16 fill pin gates, the ingest position and config
  gates, the classify control gate and the mesh control gate) become
  ICGx5 cells at their flops' median place that drive their flops on one
  net, with the builder's branch below each taken out (5 to 8 cells a
  gate); their groups are balanced to 15 ps after the mean instead of
  15 ps before it; far clock sinks are buffered in clusters of 30 um.
* ECO: a gate gets a late clock only while its latest flop, with 30 ps
  counted for the buffer, stays 10 ps inside the port skew limit (flow-12
  measured after each round, without the new net's parasitics, and left
  six fill pin groups up to 66 ps late); slew is repaired with a 15%
  margin, and also when timing passes.

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - clock stage
     - flow-12
     - flow-13, first try (1ed0596)
     - flow-13 (858c808)
   * - setup WNS at SS (ps)
     - -52.2
     - -20.3
     - -4.4
   * - setup TNS at SS (ps)
     -
     - -126.6
     - -7.3
   * - hold WNS at FF (ps)
     - +12.8
     - +11.0
     - +6.7
   * - hold buffers inserted
     - 7,203
     - 3,661
     - 3,721
   * - port flops beyond 44.45 ps at the end (placement estimate)
     - 32
     - 45 (worst +45.5 ps)
     - 207 (worst +72.4 ps)
   * - cells
     - 73,940
     - 72,247
     - 72,636

The first try's failing endpoints were the fill pin gates' enables and
one camera pin gate (ten in all, worst ``g_pin[15]`` at -20.3 ps): the
gate's clock pin at 433 ps (early) against the reference register's
586.5 ps (late), the enable at a 100.8 ps transition with an 82.6 ps
setup time. Its groups ended 15 ps before the mean, from the early side.

A trial of the same stage on flow-12's placement with ICGx8DC gates ended
at -52.7 ps: that cell's setup time is 129.1 ps at the enable's slew (about
120 ps in its Liberty table against 70 to 80 ps for ICGx5 and ICGx1), and
its 5.6 fF clock pin slowed the taps; the run took ICGx5.

With the groups aimed 15 ps late, the enables came within 4.4 ps. The
port groups' rounds within 80 um then kept one move a round while the
number of port flops beyond 44.45 ps rose from 89 to 207: each kept move
loads its tap, and the rounds judge each group only by its own error.
The balancing on the global routes (below) brought that back. A guard that
takes a round back when the spread grows is written but not in this run.

Balancing on the first global routes
------------------------------------

On the first global routes of the clock stage's database the clk flops'
mean arrival was 639.0 ps at SS and 168 port flops lay beyond 44.45 ps of
it (worst +92.0 ps). After the inner gates' and the port groups' rounds
(40 um), 9 lay beyond (worst -52.0 ps), on these estimates (flow-12: 196
and then 43).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
   * - first global routes, before balancing
     - -90.3
     - -5,375.9
     - -37.7
   * - after balancing
     - -113.8
     - -8,641.7
     - -37.9
   * - global routing stage, first route of the balanced database
     - -115.1
     - -12,576.4
     - -54.8
   * - global routing stage, after repair
     - -92.1
     - -891.1
     - +1.8

flow-12 read -149.0 ps and then -90.5 ps at global routing, with the
reference register picked without wires. After repair 44 endpoints fail,
all on port paths: the 16 fill pin gate enables (worst ``g_pin[0]`` at
-92.1 ps, whose port flops are the early group), the camera and background
pin registers of ingest and classify (``pin_texel``, up to -26.6 ps) and
the classify pin gate's enable (-19.9 ps). On ``g_pin[0]``'s path the
enable leaves ``fill_valid`` at 1088.0 ps (445 ps after the reference
register ``u_warp.u_queue.entry[439]_reg`` at 629.6 ps) and reaches the
gate at 1305.4 ps, 217 ps later, through the input buffer, the two NANDs of
``accept | rst`` with two repeaters between them (73.8 ps), and three
buffers of the enable's tree; the gate's clock is at 420 ps (early) and
its setup time 68.7 ps at a 72 ps clock slew.

Detailed routing, ECO and final report
--------------------------------------

Detailed routing ended with 0 violations. On the first extraction the ECO
read setup -60.6 ps at SS, hold -23.5 ps at FF and 40 slew violations. It
added 7 clock delay buffers in front of gates whose enable missed setup and
held back 14 more for their flops' skew, added 2 stage delay buffers,
repaired design rules with the 15% slew margin, and touched 5,666 nets
(4,359 with wiring); their incremental detailed route ended with 0
violations. The final stage, with the constraints read after its
extraction, read:

* setup -50.0 ps at SS on 9 endpoints (TNS -105.2 ps; flow-12's final
  report: -132.3 ps on 243 endpoints, TNS -10,911.1 ps): ``g_pin[0]``'s
  enable -50.0 ps (the gate of the early group, which also clocks the beat
  counter), ``g_pin[12]`` -13.2 ps, ``g_pin[11]`` -10.3 ps, a
  ``pix_data`` output register -10.8 ps and ``u_warp.u_queue.count[4]``
  -5.3 ps;
* hold -10.3 ps at FF (TNS -15.0 ps);
* 75,704 cells.

Sign-off
--------

``make views`` ran on the final database, the LEF and the SS and FF
Liberty went into ``views/`` (commit 8a0762e, which changes nothing else),
and ``make signoff SIGNOFF_RECORD=--record`` ran in the same clone at that
commit (``SIGNOFF_CORES=8``). The verdict was SIGNOFF FAIL with 22 checks
passed; failed: routing, lvs, parasitics, ir and electrical; open: slack
and clocks.

* ir and electrical failed only on their pending rows, which nothing
  under them failed any more: static drop VDD 1.90% (13.3 mV at
  (19.3, 160.1) um) and VSS 1.69% (11.9 mV), against flow-12's 3.04% and
  1.73%, so the top VDD strap took the north-west hot spot away; no pin
  over the 320 ps slew limit at any corner (worst 311.7 ps at SS) and
  capacitance at most 13.6 fF against 23.0. Both rows were removed.
* routing, lvs and parasitics: two nets open, ``eco_clock_delay23295``
  and ``eco_stage_delay23303``, each from an ECO delay buffer to its
  gate's clock pin. Both had neither guides nor wiring in the ECO's
  database: the delay buffers go in before the incremental global route
  opens (an ``insert_buffer`` on a clock pin inside the session ended the
  process on flow-10), the session routes only nets that change while it
  is open, and these two buffers were neither resized nor moved by the
  legalizer, so their nets got no guides; the detailed router then left
  them unrouted without a message (its report: 0 violations). The other
  seven delay nets were moved by the legalizer and were routed.
* slack: setup -50.7 ps at SS on 9 of 22,128 endpoints (TNS -111.4 ps),
  worst ``fill_valid`` to the enable of ``g_pin[0]``; the final report
  read -50.0 ps, so the stage's own figure now agrees with sign-off within
  1 ps. Setup +74.6 ps at TT and +131.7 ps at FF. Hold -10.3 ps at FF on 3
  endpoints (worst ``u_warp.bg_wdata[115]`` to the scan-in of
  ``fg_wdata[364]``), +13.1 ps at SS and +3.9 ps at TT.
* clocks: port skew 68.8 ps at SS (137 of 918 port registers beyond
  44.45 ps of the mean of 542.8 ps: ``u_decomp.u_ingest.pin_valid_reg``
  68.8 ps early, 76 fill pin registers up to 55.4 ps late, 40 classify
  ``pin_texel`` registers up to 49.0 ps late), 63.9 ps at TT (43 over) and
  61.3 ps at FF (3 over); clock-pin slew 77.4 ps at TT against 60 ps on 39
  pins, all fill pin registers: the 32 of ``g_pin[0]``, whose ICGx5 drove
  48 flops on one net (the 16 beat-counter flops some 40 um away), 6 of
  ``g_pin[1]`` at about 63 ps and ``pin_data[63]`` at 60.9 ps.
* Passed: DRC (no judged marker), placement, grid, power (workload
  73.78 mW, clock tree 5.78 mW), equivalence, gate-level bench, macros,
  corners, SDC and the source checks.

With signoff/pending rewritten from these figures (ir and electrical
removed; routing, lvs and parasitics added), ``signoff run --only
slack,clocks,routing,lvs,parasitics,ir,electrical`` on the same database
ended SIGNOFF PARTIAL: ir and electrical passed, and the other five were
open, each failure under its row.

Why ``g_pin[0]`` is the worst enable: on the final database its clock
pin is at 463.1 ps (late arrival at SS) and its 32 pin flops at 555 to
588 ps, while the other fifteen pin gates sit at 498 to 567 ps with their
flops 57 to 85 ps after them. The gate's 48 loads made it about 60 ps
slower, so for flops at the mean its clock pin had to come about 90 ps
earlier, and the enable's check at that pin lost the same.

Own checks: the scan-shift and power simulations did not build on this
netlist, because the project had a simulation model of ICGx1 only and the
clock stage now makes ICGx5 cells (Verilator: 20 modules missing). With
an ICGx5 model added (sim/cells, commit 5c656fd) the own checks ran again
on the same database (``make -k own-checks`` in the sign-off clone with
the model file copied in):

.. list-table::
   :header-rows: 1

   * - own check
     - flow-13
   * - floorplan and scan chains (check_floorplan)
     - pass: utilization 54.7%, chains of 653, 652 and 79 flops
   * - clock-gated share
     - pass: 99.7%
   * - SLVT share
     - pass: 1.2% of 75,706 cells
   * - four-state (X) check, latency, shift-reset proof
     - pass: latency at most 7 cycles at full rate and 8 with stalls (a
       count that left out pairs read at a low ``pix_ready`` edge; see
       flow-17)
   * - scan shift through every chain of the final netlist
     - pass: 9,877 bits checked at ``scan_out``
   * - power ratios (TT, routed netlist with parasitics)
     - pass: cells 27.43 mW on full load; idle 7.8% and decomposition
       32.1% of it (limits 15% and 40%)

What is left
------------

* The two open nets: from commit 5c656fd the ECO stage gives a net that
  the session left without guides the guides of a local net, and fails
  when any net with two or more pins has no wiring after its detailed
  route (flow/check_wiring.tcl, which finds exactly these two nets on
  this run's eco.odb).
* ``g_pin[0]``'s enable and clock slew: from commit 265ee37 the flops of
  a port gate that capture no input port (the beat counter) get a copy of
  the gate, so the gate of the pin flops drives 32 loads like the others.
* The enable paths of the other pin gates (about -13 ps on ``g_pin[11]``
  and ``g_pin[12]``) and the port skew at SS, whose worst registers are
  the ingest ``pin_valid`` flop (early) and the fill and classify pin
  groups (late).
* Hold at FF on three scan-in links after the ECO's incremental route.
* The port groups' rounds at the clock stage run with the guard that
  takes a round back when the spread grows from commit 265ee37.
