flow-3: clean rebuild and the flow checks
=========================================

A rebuild from an empty build folder gave the same placed timing as flow-2,
and ``make ci-flow`` and ``make early`` passed:

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement
   * - WNS at SS (ps)
     - -102.4
     - -5.3
   * - TNS at SS (ps)
     - -508.5
     - -5.7
   * - hold WNS at FF (ps)
     - -15.3
     - -8.4
   * - cells
     - 70,332
     - 71,300
   * - utilization
     - 62.4%
     - 62.6%
   * - LVT / SLVT cells
     - 9.2% / 0.0%
     - 10.4% / 0.1%

Synthesis gave 68,660 cells, 63,888 of them without buffers, with 9,725
flops and 133 clock gates, and 8,835 um2 of standard cells. That is above
the 7,000 um2 the outline was planned for, so the provisional outline is at
62.6% rather than 56%.

``signoff run --early`` on place.odb passed lock, placement (taps),
constrained, exceptions and sdc (SIGNOFF PARTIAL). The electrical report of
the place stage, however, showed ``scan_en`` with a 2,349 ps slew at the 133
clock-gate test enables against 320 ps. ``buffer_ports`` and
``repair_design`` skip a net under case analysis, and func.sdc holds
``scan_en`` at 0.
