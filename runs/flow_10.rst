flow-10: the first full make signoff from a clean checkout
============================================================

flow-10 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of the
repository, with ``FLOW_THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=8``. It
started at commit 32527d2; the clone was brought forward twice while the
run went on, each time before the stage whose script had changed, and make
reran only what the changed scripts feed (its stamps hold the inputs'
hashes): the clock stage ran at commit 3cf5cb5, and the ECO stage and all
after it at commit 18040bf. The first ECO attempt at 813ff4f stopped on a
clock load cell's open output (``invalid command name "NULL"``) and was
rerun from the routed database.

What changed against flow-9:

* synthesis maps register arrays word by word before generic synthesis, so
  flops keep the RTL's word names (62,666 cells at synthesis);
* the power grid: M8 straps every 10.8 um in the gaps between the M6 pairs,
  no M6 in the macro grid, a 0.5 um macro halo above and below;
* the clock stage moves sinks left more than 30 um from their leaf to a
  nearer leaf of the same tree (50 moves), and balances ungated port flops
  too;
* global-routing repair routes only the changed nets again, incrementally;
* the ECO stage repairs setup by sizing, Vt and pin swaps only, locks the
  unchanged cells while legalizing, and routes the whole design again;
* shift.sdc: no hold check from the reset pins to the synchronizers' first
  stages in shift, with the proof ``make check-shift-reset``.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - placement and repair (placement parasitics)
     - -1.7
     - -1.7
     - -2.5
     - 63,635
   * - clock tree and repair
     - -28.0
     - -140.3
     - -3.7
     - 75,676
   * - global routing, before repair (its parasitics)
     - -83.2
     - -5,952.7
     - -63.9
     - 75,676
   * - global routing, after repair (its parasitics)
     - -22.9
     - -340.7
     - -0.4
     - 80,590
   * - routed, extracted (start of the ECO stage)
     - -32.8
     - not printed
     - -20.0
     - 80,590
   * - ECO repair on the routed parasitics (its own estimate)
     - +0.1
     - 0.0
     - +8.0
     - 82,101
   * - routed again, extracted (sign-off, SS and FF)
     - -53.2
     - -3,035
     - -28.5
     - 82,101

The clock stage moved 50 sinks from far leaves to nearer leaves of their
own tree. At SS with placement parasitics, 203 of the 904 port flops on
``clk`` lay more than 44.45 ps from the mean of 568.9 ps before the
balancing and 3 after it (worst -84.3 ps).

Global routing used 21.7% of the resources with no overflow. Its repair
inserted 2,018 hold buffers and ended at -22.9 ps setup (the fill pin
gates' enables) and -0.4 ps hold, where flow-9, which routed the whole
design again after repair, read -39.4 ps hold. Detailed routing took
45 minutes on 12 threads (peak 33.4 GB) and ended with no marker:
688,756 um of wire and 828,401 vias.

The ECO stage read the extracted routes at -32.8 ps setup (SS) and
-20.0 ps hold (FF). It hung one late gate behind a delay buffer, inserted
60 slew buffers, resized 21 cells (13 by Vt) to reach +0.07 ps setup, and
inserted 1,448 hold buffers to reach +8.0 ps hold, all on those routes.
It then removed the wires of all 80,161 signal nets, routed the design
globally and in detail again (no marker; 695,305 um and 836,588 vias), and
filled the rows. The new routes took setup back to -53.2 ps and hold to
-28.5 ps: a full reroute after repair loses the repair's accuracy, as the
global-routing stage showed before, and the next ECO has to route only the
changed nets, which needs the DRT-1231 stop to be avoided (for instance by
running the router in its own process and retrying with the named net's
wires removed).

``signoff run`` (all checks, both modes; 21 figures written to
runs/signoff.csv) ended SIGNOFF FAIL with 21 checks passed. rtl and ir
passed every item but failed only because their pending rows were still
listed (``nothing fails under the pending row ...: remove the row``); the
rows are removed, and ``signoff run ... --only rtl,ir`` on the same
database at commit 2691282 then passed both (rtl 6 of 6 items, ir 2 of 2;
SIGNOFF PARTIAL, as for any --only run). rtl now proves the netlist against the RTL with the
word-by-word names. ir: 2.32% on VSS (16.2 mV) and 1.22% on VDD (8.5 mV),
against 3% (flow-9: 4.38% and 7.97%). routing, lvs, equiv, gatesim,
crossings, power (74.5 mW in the workload run at TT, 50.2 mW of it in the
SRAMs' stated power) and the rest passed. Open: slack (above), clocks (port
skew 81.4 ps at SS, 7 of 917 over, cam_ready_q_reg the earliest; clock
slew 91.5 ps at TT, 12 pins), electrical (82 slew pins at SS) and drc (355
M6.W.2 markers at the new M5-to-M8 via stacks, whose M6 pads take the
1.6 um height of the M8 straps). The shift-mode hold miss at the reset
synchronizers is gone.

The own checks ran after it on the final database and netlist: scan shift
through all 16 chains (9,941 bits checked at scan_out, SCAN PASS), power
ratios (idle 7.3% of full load, decomposition alone 30.5%; standard cells
28.4 mW in the full-load run at TT), four-state, latency (7 to 8 cycles),
clock-gated share (99.7%), SLVT share (0.6%) and the shift-reset proof
passed. The floorplan check stopped on a routed database
(``odb::dbWireShapeItr`` is not in OpenROAD's Tcl); its routing-layer part
now walks wire paths instead, and on flow-10's final database it passes
(every signal wire on M1 to M7). make signoff therefore exited with 2.
