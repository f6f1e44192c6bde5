flow-15: port gates cut into runs of 16 flops, and the ECO's unguided nets
============================================================================

flow-15 is ``make final`` in a fresh clone, from flow-13's placement
(synthesis to placement unchanged, so the run began at the clock stage).
The clock stage and global routing ran with ``FLOW_THREADS=4``, beside
flow-14, on a trial commit whose parent was 5c656fd; that change landed as
commit 8434140 (on top of the flow-13 documents of e4099c1), whose flow
files are the same, so the stages' input stamps held, and detailed routing
onward ran at 8434140 with ``FLOW_THREADS=8 ROUTE_THREADS=12``. Figures are from the stages' own
reports unless a line says sign-off.

What changed against flow-13:

* Clock stage: the flops of each port gate that drives its flops directly
  are first split into those that capture an input port and the rest, and
  each side is cut into runs of at most 16 flops along its longer extent;
  each run after the first gets a copy of the gate (same clock, enable and
  test enable) on a net of its own, placed at its flops' median. 19 of the
  20 such gates were cut: the sixteen fill pin gates into two (gate 0 into
  three: 16 + 16 pin flops and the 16 beat-counter flops), the classify
  control gate into 1 + 15, the ingest configuration gate into 11 + 12 and
  the mesh control gate into 6 + 2.
* The port-group guard of flow-14: a round that adds port flops beyond
  44.45 ps of the mean is taken back.
* ECO (commit 5c656fd): a net that the incremental global route left
  without guides gets the guides of a local net, and the stage fails when
  a net with two or more pins has no wiring (flow/check_wiring.tcl).

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - clock stage
     - flow-13
     - flow-14
     - flow-15
   * - setup WNS / TNS at SS (ps)
     - -4.4 / -7.3
     - -35.8 / -238.4
     - -9.0 / -21.1
   * - hold WNS at FF (ps)
     - +6.7
     - +17.6
     - +16.5
   * - port flops beyond 44.45 ps after the port groups' rounds
     - 207
     - 33
     - 49 (the round within 80 um taken back: it made 112)
   * - cells
     - 72,636
     - 73,792
     - 73,842

Global routes
-------------

On the first global routes the flops' mean arrival was 642.3 ps at SS and
63 port flops lay beyond 44.45 ps of it (worst +73.4 ps). The inner gates'
rounds left that number, and the port groups' first round within 40 um
made it 103 (worst +56.8 ps), so the guard took the round back: 53 beyond,
worst +68.3 ps (flow-13: 9 beyond after its rounds, without the guard).

.. list-table::
   :header-rows: 1

   * - stage
     - flow-13 setup / hold WNS (ps)
     - flow-14 setup / hold WNS (ps)
     - flow-15 setup / hold WNS (ps)
   * - first global routes, before balancing
     - -90.3 / -37.7
     - -94.6 / -83.2
     - -82.4 / -80.1
   * - after balancing
     - -113.8 / -37.9
     - -148.2 / -66.4
     - -82.6 / -78.9
   * - global routing stage, first route
     - -115.1 / -54.8
     - -172.4 / -53.0
     - -100.0 / -46.5
   * - global routing stage, after repair
     - -92.1 / +1.8
     - -35.3 / -24.9
     - -15.2 / -5.2

After repair setup fails only on fill pin gate enables (worst ``g_pin[12]``
-15.2 ps and the copy of ``g_pin[11]`` -15.0 ps, then gates 15 and 14 at
about -10 ps; TNS -82.4 ps), and hold by up to 5.2 ps at FF on a fill pin
register to ``bg_wdata`` and two ``fill_data`` inputs (TNS -9.5 ps). The
repair inserted 1,014 hold buffers; 75,249 cells.

Detailed routing, ECO and final report
--------------------------------------

Detailed routing took 48.7 minutes on 12 threads (peak 32.7 GB) and ended
with 0 violations. On the first extraction the ECO read setup -14.7 ps at
SS, hold -22.9 ps at FF and 39 slew violations (flow-13: -60.6 ps,
-23.5 ps, 40). No gate's enable missed setup, so it added no clock delay
buffer and held none back; it added one stage delay buffer, repaired 129
slew nets with 156 buffers, resized 204 cells for setup (its estimate:
+15.0 ps, the margin) and inserted 803 hold buffers (its estimate:
+10.0 ps). It touched 5,257 nets and removed the wires of 4,089. No net was
left without guides (the one delay buffer's net was moved by the
legalizer), so the local guides were not needed on this run; the wiring
check passed on the ECO's database (every net with two or more pins has
wiring). The incremental detailed route took 51.5 minutes and ended with
0 violations; 701,307 um of wire and 816,803 vias.

The final stage read:

* setup -14.9 ps at SS on 25 endpoints (TNS -95.1 ps), all in the
  background lane's horizontal interpolation, from ``fx_1`` to
  ``row_sum_2``, ``row_carry_2`` and ``row_round_2``: the stage-1 flops
  were clocked at 660.6 ps (late, behind a leaf that took 81.8 ps) and the
  stage-2 flops at 490.3 ps (early); no fill pin gate enable is among
  them;
* hold -8.4 ps at FF (TNS -20.7 ps) on data pins of ``u_fg_bank_1`` from
  ``fg_wdata``;
* 76,209 cells.

Sign-off
--------

``make views`` ran on the final database, the LEF and the SS and FF
Liberty went into ``views/`` (commit ece6008, which changes nothing else of
the flow's inputs), and ``make signoff SIGNOFF_RECORD=--record`` ran in the
same clone at that commit (``SIGNOFF_CORES=8``). The verdict was SIGNOFF
FAIL with 24 checks passed; failed: routing, lvs and parasitics; open:
slack and clocks.

* routing, lvs and parasitics failed only on their pending rows (flow-13's
  two unrouted ECO nets): no net is open, and every loaded net has
  parasitics. The rows were removed.
* slack: setup -14.9 ps at SS on 25 of 22,148 endpoints (TNS -95.1 ps),
  the same figure as the final report, all from ``fx_1`` to the stage-2
  registers of the background lane; +103.1 ps at TT and +143.9 ps at FF.
  Hold -8.4 ps at FF on 4 data pins of ``u_fg_bank_1`` from ``fg_wdata``
  (TNS -20.7 ps), +14.1 ps at SS and +11.6 ps at TT; the shift mode the
  same. No fill pin gate enable misses at any corner.
* clocks: clock-pin slew passes (51.3 ps at TT against 60 ps; flow-13:
  77.4 ps on 39 pins). Port skew 73.9 ps at SS (54 of 918 port registers
  beyond 44.45 ps of the mean of 545.8 ps): 48 fill pin registers, the two
  runs of gate 6 (``pin_data[192]`` to ``[223]``) at +71.4 to +73.9 ps and
  parts of the runs of gates 1 and 2 up to +48.8 ps, then
  ``u_warp.u_fill.pin_valid_reg`` at +58.2 ps and four registers within
  3 ps of the limit (the camera ready flop and the ingest ``pin_valid`` flop
  early, two register-file flops late); 68.5 ps at TT and 63.1 ps at FF
  (35 over each). flow-13: 137 over at SS.
* Passed besides: DRC (no judged marker), ir (VDD 1.92%, 13.5 mV at
  (19.2, 160.1) um; VSS 1.66%), electrical (no pin over at any corner,
  worst slew 299.3 ps at SS), equivalence, gate-level bench, placement,
  grid, macros, power (workload 73.93 mW), corners and the source checks.

Every own check passed on this database: floorplan and scan chains
(utilization 54.9%, chains of 653, 652 and 79 flops), clock-gated share
99.7%, SLVT share 2.6% of 76,211 cells, the four-state check, latency (at
most 7 cycles at full rate, 8 with stalls, by a count that left out pairs
read at a low ``pix_ready`` edge; see flow-17), the shift-reset proof, scan
shift through every chain (9,877 bits) and power (cells 27.61 mW at TT on
full load; idle 7.9% and decomposition 31.9% of it).

With signoff/pending rewritten from these figures (rows slack and clocks
only), ``signoff run --only slack,clocks,routing,lvs,parasitics`` on the
same database passed routing, lvs and parasitics and left slack and
clocks open under their rows.

What is left
------------

* Port skew: the fill pin runs end up to 74 ps late. The port groups'
  round on the global routes was taken back whole by its guard, since it
  put more port flops beyond the limit than it brought inside, and no
  later stage makes a late group earlier. A round that keeps only the
  moves that bring their own group closer without pushing other port
  flops out, and a move in the ECO that hangs a late group's gate on an
  earlier tap, are the next steps.
* Setup in the background lane's stage 1 to stage 2 (-14.9 ps): a clock
  skew between two gated groups after routing, which the ECO's stage delay
  rule (a capture group with failing paths whose own launches keep 25 ps
  more) did not correct; the ECO's estimate of its repair used wire-load
  figures for the nets that it touched and read +15.0 ps.
* Hold at FF on ``u_fg_bank_1``'s data pins (-8.4 ps): that bank's clock
  branch lands after the flops' mean instead of ahead of it.
* The local guides for nets that the ECO's session leaves out were not
  needed on this run; the wiring check that guards them passed. The guide
  code ran on flow-13's ECO database (two nets given guides) but no
  detailed route of those guides has been run.
