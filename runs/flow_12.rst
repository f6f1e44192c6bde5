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
