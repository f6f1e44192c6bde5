flow-21: make signoff from a clean checkout, SIGNOFF FAIL on port skew and rebuilt views
========================================================================================

flow-21 is one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit fe88314 with an empty build folder, the locked limits
file beside the clone, ``FLOW_THREADS=8 ROUTE_THREADS=12
SIGNOFF_CORES=8``: 4 h 42 min, peak memory 34.3 GB. The RTL, constraints
and flow are flow-20's (fe88314 changes documents and comments only), so
the run was to repeat flow-20. It did not. Figures are from sign-off
unless a line names a stage's log.

Result
------

**SIGNOFF FAIL**, 27 checks passed; failed: clocks and rebuilt; not
applicable: frozen, antenna, levels, faults, record (the record check
wrote flow-21's figures into ``runs/signoff.csv``). Every own check
passed. ``make`` ended with status 2.

* clocks: port skew 56.7 ps at SS against 44.45 ps, 2 of 916 port
  registers over (``u_warp.fg_wdata[236]_reg`` 616.6 ps against the mean
  of 559.9 ps); 54.0 ps at TT and 49.3 ps at FF, 1 over each. Clock-pin
  slew 50.3 ps at TT, 0 of 9,914 pins over 60 ps.
* rebuilt: the committed timing models (flow-20's ``views/tapiolite_ss.lib``
  and ``views/tapiolite_ff.lib``) differ from the rebuilt ones in 1,524
  and 1,380 entries (``bg_valid`` setup constraint 411.3 against
  425.9 ps at SS); the LEF matches.
* slack: setup +6.3 ps at SS (a background lane row sum), +99.7 ps at TT,
  +134.2 ps at FF; hold +2.7 ps at FF (``fill_data[505]`` to
  ``pin_data[505]``), +13.8 ps at SS, +7.2 ps at TT.
* electrical: no pin over at any corner; worst slew 284.6 ps at FF,
  279.6 ps at SS, against 320 ps.
* passed besides: lock, size, structure, bench (16 of 16), design,
  crossings (6 of 6), coverage, equivalence, RTL, LVS, parasitics,
  corners, gate-level bench (24 of 24), placement, grid, power (74.0 mW
  at TT on the workload), macros, drc (no judged marker), ir (VDD 1.72%,
  12.0 mV; VSS 1.51%), mutants (the same three survivors), constrained,
  exceptions, sdc, routing (700,423 um of wire) and goals.

Own checks: floorplan and scan chains (16 chains, 9,894 links),
clock-gated share 99.7%, SLVT share 2.2% (78,561 cells), the four-state
check, latency (7 cycles at full rate, 9 after a two-cycle ``pix_ready``
dip and on the stress runs), the shift-reset proof, scan shift through
every chain (9,916 bits) and power (idle 8.2%, decomposition 32.0% of
full load).

Where the run left flow-18's path
---------------------------------

Compared file by file with the databases of flow-18's clone (the stages
that flow-20 carries on from):

* synthesis netlist, floorplan, power grid, global placement, placement
  and the clock tree's first database (``clock_tree.odb``): identical
  byte for byte;
* the clock stage's database (``clock.odb``): the same size, 4,213 of
  its 43.3 million bytes differ; the DEF written from each is identical,
  and so is the stage's log;
* global routing: identical log and guides;
* detailed routing: track assignment differs on the same guides (41,288
  against 41,096 vertical wires), 704,302 against 704,331 um of wire;
  from here every stage differs.

The cause of the differing bytes is not found. A flow that does not
repeat its layout cannot pass the rebuilt check from a clean checkout,
since the committed views come from an earlier build.

Stages that differ
------------------

From the stages' logs:

* ECO round: routed setup -46.8 ps at SS (flow-18: -46.6 ps); no stage
  delay buffer (flow-18: 3).
* trim round: 33 port registers beyond 40 ps before its clock moves
  (flow-18: 17); fill pin gate 7 moved up as in flow-18; estimate after
  repair setup -12.7 ps.
* flavour stage: setup -11.1 ps at SS after 88 swaps (flow-18: -7.7 ps).
* fix stage: 22 port registers beyond 44 ps; a leaf of 51 registers hung
  34.9 ps higher, two fill pin gates buffered and three clock edge
  buffers as in flow-20, seven wide nets split among 24 buffers. Two
  late registers stayed: ``u_warp.fg_wdata[236]_reg`` at +57.9 ps (its
  scan-in pin had 38.9 ps of setup slack, the direct step was 37.8 ps and
  the rule keeps 3 ps) and ``u_decomp.u_classify.pin_valid_reg`` at
  +49.1 ps (its one-flop gate at a smaller size did not bring it within
  the window, and its branch's step of 76.7 ps exceeded 71.3 ps of
  slack). Estimate: setup +6.7 ps, hold +5.1 ps. Route 49.9 min, 0
  violations.
* final report: setup +6.3 ps at SS, hold +3.3 ps at FF, 78,559 cells
  (RVT 90.4%, LVT 7.4%, SLVT 2.2%).

After the run
-------------

The fix stage now hangs such a branch through a buffer (the
specification, fix stage). Run on flow-21's flavour-stage database, its
edit step reported both registers moved (``fg_wdata[236]`` 23.6 ps
earlier through a BUFx4f, the classify valid flop's gate 66.2 ps earlier
through a BUFx2) and 0 port registers beyond 44 ps in its estimate
(worst +40.9 ps); that trial was not routed, so it has no sign-off
figure. The change, like the missing repeatability, waits for the next
clean ``make signoff``.
