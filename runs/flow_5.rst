flow-5: first pass with scan and clock trees
============================================

The first run past placement, on the RTL of commit 1eb94c4 and the
provisional 240 x 160 um outline. It added the scan swap and stitching,
the clock trees with the SRAM branch, and repair after the tree. Global
routing was stopped after 15 minutes in its fifth extra iteration, still
removing overflow, and detailed routing was not reached.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - cell area (um2)
     - cells
   * - placement (ideal clocks)
     - -3.9
     - -8.1
     - -2.0
     - 64.6%
     - 10,036
     - 66,512
   * - clock tree and repair
     - -190.1
     - -6,862.4
     - -1.5
     - 67.5%
     - 11,113
     - 77,549

The worst paths after the tree were all constraint or structure problems:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause and fix
   * - ``scan_in[15]`` to the first flop of chain 15
     - -190.1
     - func.sdc gave ``scan_in[15]`` an input delay on ``clk``, but chain 15
       is on ``reg_clk``, so the path became a crossing bounded at 889 ps.
       ``scan_in[15]`` and ``scan_out[15]`` now count from ``reg_clk``.
   * - ``rst_n`` to ``u_rst_core.u_sync.stage_1_q_reg``
     - -179.8
     - The input delay counted from the mean arrival, which added the
       tree's 575 ps to a path bounded by ``set_max_delay
       -ignore_clock_latency``. The reset pins' input delays now count from
       the clock edge.
   * - ``layer_ready`` to ``layer_data[*]_reg``
     - -87.9
     - Two BUFx2 hold buffers (129 ps at SS) went on the shared input net
       for one short path at FF. Setup is now repaired again after hold.

Earlier tries of this stage showed two more faults. Repair design had
strung about 40 buffers in series on ``scan_en`` (-518 ps), because the
flow left the enable free with an 889 ps budget; the flow now bounds it at
11 core cycles, near the 10 ns shift period at which sign-off times it.
And the pin gates of the fill and camera inputs had their clock up to
300 ps ahead of the flops' (fill_valid to the fill pin gate at -86.7 ps),
because a single gate for 512 flops sat above a deep gated tree. The fill
pin register is now gated in 32-bit groups and the ingest valid flops run
on the free clock (commit 1eb94c4).

The mean clock arrival at the flops was 603 ps at SS. The ten SRAMs were
clocked 13 to 58 ps ahead of it.

The run set the outline. From the cell area after the tree (11,113 um2)
and a 3% allowance for routing repair, the plan derives a 264.6 x 176.4 um
die at 56%.
