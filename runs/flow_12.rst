flow-12: scan chains by clock net, and the gated groups balanced on global routes
==================================================================================

flow-12 is ``make final`` and then ``make signoff`` in a fresh clone on a
new machine (the build folders of flow-10 and flow-11 were gone), with
``FLOW_THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=8``. Synthesis to placement
ran at commit ccf27d0, and gave the same figures as flow-11 (placement and
repair +19.4 ps at SS, 64,172 cells). The run was taken forward twice:

* at commit 518ee9d the clock stage ran as on flow-11 (same figures:
  -52.2 ps setup, +7.8 ps hold, 12,910 hold buffers in all), and global
  routing stopped with EST-0104 (inconsistent parasitics state) at its first
  repair, after the new balancing of the gated groups on the first global
  routes had run in the same session;
* at commit b9d7052 the clock stage ran again with the scan chains
  regrouped by clock net before its hold repair (runs/scan_order.rst), and
  the balancing on global routes ran as a stage of its own
  (``flow/route_balance.tcl``, database ``clock_balanced.odb``) before
  global routing.

Figures below are from the stages' own reports (``reports/*.metrics``) of
the run at b9d7052, unless a line says sign-off.

Clock stage
-----------

The tree and the balancing on placement estimates are unchanged from
flow-11 (32 port flops beyond 44.45 ps at the end, fill pin group 3 about
60 ps late). The regrouping found all scan flops on the sixteen chains and
removed 9 link buffers that were left without loads.

.. list-table::
   :header-rows: 1

   * - clock stage after repair
     - flow-11
     - flow-12
   * - setup WNS at SS (ps)
     - -52.2
     - -52.2
   * - hold WNS at FF (ps)
     - +7.8
     - +12.8
   * - hold buffers inserted by the stage's hold repair
     - 12,910
     - 7,203
   * - cells
     - 79,633
     - 73,940
   * - cell area (um2)
     - 11,136.8
     - 10,721.5
   * - utilization (%)
     - 55.4
     - 54.4

Balancing on the first global routes
------------------------------------

On the first global routes of the clock stage's database the clk flops'
mean arrival was 638.4 ps at SS and 196 port flops lay beyond 44.45 ps of
it (worst -63.8 ps). The inner gates' rounds kept 16 and then 3 moves (the
mean moved to 643.8 ps), and the port groups' rounds kept 6; at the end 43
port flops lay beyond 44.45 ps (worst -69.1 ps), all on these estimates.

.. list-table::
   :header-rows: 1

   * - first global routes
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
   * - before balancing
     - -156.6
     - -17,070.2
     - -67.9
   * - after balancing (incremental routes)
     - -154.5
     - -19,735.1
     - -31.6
   * - global routing stage, first route of the balanced database
     - -149.0
     - -15,810.6
     - -60.9
   * - global routing stage, after repair
     - -90.5
     - -936.5
     - -3.6

flow-11 read -191.8 ps (TNS -14,992.0) on its first global route and
-101.9 ps (TNS -1,141.7) after repair. After this run's repair the only
failing endpoints at SS are the 16 enable pins of the fill pin gates,
from the ``fill_valid`` port (worst ``g_pin[12]``, -90.5 ps): the gate's
clock pin is 218 ps ahead of the register that the port's budget counts
from, and its setup time at an 89 ps clock slew is 81.6 ps. No
register-to-register path fails at this stage (flow-11: the bg lane's
stage-1 to stage-2 paths). The gates' late clocks are the ECO's.

The global routing stage's fresh route of the balanced database reads hold
29 ps worse than the balancing session's incremental routes did: the
router takes other routes for clock nets when it starts afresh, so part of
what the balancing measured is not kept.

Detailed routing and the ECO
----------------------------

Detailed routing ended with 0 violations after its stubborn-tiles
iteration (53.6 minutes at 12 threads, peak 32.8 GB, 809,144 vias). On
the first extraction the ECO read -66.1 ps setup at SS and -6.8 ps hold at
FF. It added 6 clock delay buffers in front of gates whose enable missed
setup, held back 38 more (their flops would have left the port budget's
44.45 ps), added 3 stage delay buffers (2 gates, then 1), 81 slew buffers
on 76 nets, resized 91 and then 29 cells for setup and inserted 554 hold
buffers. Its own estimate at the end: setup -31.7 ps (13 endpoints, all
fill pin gate enables), hold met with its 10 ps margin. It touched 4,105
nets (3,253 with wiring), and their incremental detailed route ended with
0 violations and no DRT-1231.

The final stage's extraction then read setup -132.3 ps at SS (TNS
-10,911.1, 243 endpoints) and hold +0.9 ps at FF. The failing endpoints
are nearly all on port paths: 101 ``layer_data`` output registers, 22
``pix_data`` and 8 ``pix_tag``, 49 input pin registers of the camera and
background pins, 19 fill pin registers and the 16 fill pin gate enables;
a few internal ones remain (bg lane stage-2 row sum, the layer queue
pointers). Its worst path, ``fill_valid`` to ``g_pin[0]``'s enable,
counts its 445 ps input budget from ``fx_0[10]_reg``, a fg lane register
clocked at 674 ps, while the ECO measured the flops' mean at 577.7 ps.

Cause: the port budgets count from the register that
``at_mean_arrival`` picks when the SDC is read, the one nearest the mean
arrival at that moment. Every stage of the flow reads the SDC in
``open_stage`` before it sets or reads any wire parasitics, so the
register is picked on clock latencies without wires; once the extracted
parasitics are in, that register can lie far from the real mean (here
about 96 ps after it), and every port path's budget moves with it. The
ECO's estimate and the final report therefore differ by about 100 ps on
the port paths, and neither need agree with sign-off, which picks the
register on its own parasitics. The fix, not yet made, is to read the SDC
after the parasitics in each stage (OpenSTA can't replace an input delay
with a reference pin, so the SDC can't simply be read a second time).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran in the same clone at commit
2657e08 (the views of this database committed; make rebuilt nothing of the
flow), with ``SIGNOFF_CORES=7``, and beside it
``signoff run signoff/tapiolite.toml -D build=build/flow -j 6 --release``.
Verdict of the record run: SIGNOFF FAIL, 24 checks passed; failed: ir and
drc; open: slack, clocks and electrical. Every own check passed (floorplan,
clock gating 99.7%, SLVT 2.0%, four-state, latency at most 8 cycles,
shift-reset proof, scan shift through all sixteen chains with 9,877 bits,
power ratios); ``make signoff`` exited with 2 because of the verdict.

* slack: setup -38.4 ps at SS on 15 of 22,128 endpoints (TNS -193.2 ps),
  all of them fill pin gate enables from ``fill_valid`` (worst
  ``g_pin[0]``); +83.5 ps at TT and +144.8 ps at FF. Hold -0.8 ps at SS and
  -0.2 ps at FF on one endpoint (``fill_data[384]`` to its pin register),
  +0.3 ps at TT; the shift mode the same. No register-to-register path
  fails. Sign-off picks the port budgets' reference register with the
  extracted parasitics loaded, and its figure lies between the ECO's
  estimate (-31.7 ps) and the final stage's report (-132.3 ps).
* clocks: port skew 65.8 ps at SS against 44.45 ps, 289 of 916 port
  registers over (``u_warp.u_fill.pin_data[96]_reg`` 65.8 ps after the mean
  of 538.0 ps); 54.3 ps at TT and 53.1 ps at FF, 3 over
  (``u_warp.u_fill.pin_valid_reg``). Clock-pin slew 72.2 ps at TT against
  60 ps on 2 of 9,875 pins (``u_warp.u_sequencer.reads_open_reg``). The
  balancing on global routes had left 43 port flops over on its estimate.
  From sign-off's register latencies at SS (``timing/func/SS/sta.tsv``):
  224 of the 289 are fill pin registers of seven groups, up to +66 ps;
  six of these groups sit behind the gates to which the ECO gave a late
  clock (``eco_clock_delay_0`` to ``_5`` drive ``g_pin[13]``, ``[14]``,
  ``[15]``, ``[2]``, ``[12]`` and one more), whose guard measured the
  arrival through the new buffer before that net had parasitics, and the
  seventh is group 3, 60 ps late since the clock stage. The rest are 56
  ``layer_data`` output registers (+46 ps), the camera and background
  ready flops (63 ps early) and the fill ``pin_valid`` flop (+52 ps).
* electrical: 16 pins over the 320 ps slew limit at SS (worst 360.2 ps),
  none at TT or FF; capacitance passes at every corner.
* ir: VDD 3.04% against 3% (21.3 mV in the north-west corner above the
  tile buffers), VSS 1.73%. The narrower M8 straps that cleared M6.W.2
  raised the VDD drop from flow-10's 1.22%.
* drc: no judged marker; the pending row for M6.W.2 failed because nothing
  fails under it any more, and it is removed. The deck ran on 98 of the
  die's 486 windows (sign-off's draw).
* passed: lock, rebuilt, size, structure, bench (16 of 16), crossings,
  design, equiv, coverage (100% lines and branches), placement, rtl, grid,
  lvs, power (74.25 mW on the workload at TT), parasitics, corners,
  macros, gatesim (24 of 24), constrained, exceptions, sdc, routing (0
  opens and shorts; 703,519 um of wire, 813,380 vias), mutants (93.3% and
  95.0%), goals.

Figures recorded in runs/signoff.csv: cell area 10,772.6 um2 (flow-10:
11,126.2), 76,025 placed cells, utilization 54.9%, setup -38.4 ps, hold
-0.8 ps, power 74.25 mW, 62,265 cells at synthesis.

Against flow-10 and flow-11
---------------------------

Setup at SS: flow-10 -53.2 ps on 177 endpoints (lane paths), flow-11 no
sign-off (-35.2 ps on its own final report), flow-12 -38.4 ps on 15
endpoints, all of them the fill pin gates' enables; internal paths now
meet. Hold at FF: -28.5 ps on 66 endpoints, then -0.2 ps on one. The clock
stage's hold buffers fell from 12,910 (flow-11) to 7,203 with the chains
regrouped, and the cell area from 11,126 um2 (flow-10) to 10,773 um2.
Port skew rose from 81.4 ps with 7 registers over to 65.8 ps with 289.

What is left, by cause
----------------------

* The fill pin gates' enables: the gate sits about 200 ps ahead of its
  flops in the tree, and the port budget counts from the flops' mean, so
  of the 889 ps period, after the 445 ps input budget, 27 ps of
  uncertainty and the gate's setup time of about 80 ps, these paths keep
  only about 140 ps for the input buffer, the gating logic and the wire to
  the gate. Delaying
  the gates' clocks moves their 32 port flops later by the same amount,
  which the port skew limit forbids. The choice lies in the plan (gates
  on the pin valid, placed beside the pins): a shallower tree below each
  gate, or enabling the pin group from a registered valid, would shorten
  the path.
* The port budgets in the flow count from a register picked before any
  parasitics are known (see above), so every stage's estimate of the port
  paths, and the ECO's limit on gate delays, is off by up to about 100 ps.
* VDD drop 3.04%: the M8 straps need more width where no M6 pad is at
  stake, or more straps.

Release run
-----------

``signoff run signoff/tapiolite.toml -D build=build/flow -j 6 --release``
on the same database and commit gave SIGNOFF FAIL with 25 checks passed
(record passed against the figures that the record run had just written);
failed: ir, drc (the stale M6.W.2 pending row, as above), slack, clocks and
electrical, with the same figures as the record run: under ``--release``
no pending row stands. This is release 1.0's verdict.

Pending rows checked
--------------------

After the pending rows were rewritten (commit a47d5f2: drc removed, ir
added, slack, clocks and electrical with flow-12's figures),
``signoff run signoff/tapiolite.toml -D build=build/flow --only
slack,clocks,electrical,ir,drc`` on the same database gave SIGNOFF PARTIAL:
drc passes (3 of 3), and ir, slack, clocks and electrical are open under
their rows. With the other checks as in the record run, a full run on this
database would end SIGNOFF OPEN, not PASS; no such full run has been made.
