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

Not run
-------

``make views`` and ``make signoff`` were not run on this database, so
flow-13 has no sign-off verdict and its IR drop, port skew, clock slew and
slew figures are not measured. The design is not signed off; flow-12's
sign-off remains the latest, and signoff/pending keeps its rows.

What is left
------------

* The fill pin gate enables still miss on the final report, by up to
  50 ps on the gate that clocks 48 flops. With the gate driving its flops
  directly its clock pin is about 65 ps ahead of them, but the check
  compares the gate's early clock with the reference register's late one,
  and the enable path from ``fill_valid`` through ``accept | rst`` to
  sixteen gates across the fill pins takes about 217 ps. Three attempts
  (flow-12's ECO delays, flow-13's direct drive and 15 ps late aim) have
  not closed it; what remains is the plan's choice of enabling the pin
  groups from the pin valid rather than from a registered valid.
* The port groups' rounds at the clock stage need the guard that takes a
  round back when the spread grows (written, not run).
* Sign-off of this database: views, ``make signoff``, and the pending rows
  rewritten from its figures.
