flow-7: first routed run
========================

flow-7 repeats flow-6 from its placed database with the clock-pin lookup
fixed (commit d706894's scripts), and routes. Global routing no longer
repairs in place.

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
     - -2.1
     - -7.3
     - -2.0
     - 52.4%
     - 9,784
     - 64,933
   * - clock tree and repair
     - -36.1
     - -144.1
     - -8.9
     - 54.3%
     - 10,663
     - 73,210
   * - global routing (its parasitics)
     - -399.5
     - -59,079.7
     - -175.4
     - 54.3%
     - 10,663
     - 73,210

The mean clock arrival at the flops was 582.8 ps at SS, and the ten SRAMs
were clocked 24 to 70 ps ahead of it. After the tree only six fill pin gate
enables missed setup (up to 36 ps) and four lane paths by under 1 ps.

Global routing took 5 minutes and left no overflow, with 34.7% of the
resources used and 1,233,615 um of wire. Its parasitics showed far worse
timing than the placement estimate. The worst hold path ends on a
``u_coord`` flop whose clock pin has a 556 ps slew and 185 ps of wire
delay: its leaf buffer ``clkbuf_4_7_0_u_warp.u_coord.row_clk`` was
legalized 79 um from its nine flops, because the middle region between
the bank columns is full. Of 1,402 clock buffers, 83 lie more than 25 um
from the centroid of their loads (upper-level buffers among them). The
setup paths into ``u_fg_bank_1`` and ``u_fg_bank_3`` (-399.5 ps) start at
the fill channel registers and cross the same region.

The first detailed routing took 71 minutes on 12 threads and 35 GB. The
violations fell from 30,041 after the first iteration to 5,527 after the
second and 5 after the sixth, and stayed at 4 to the 64th, with 921,372
vias. Filler placement then stopped (DPL-0050, no filler for the LVT
rows), and the routed database had not been written. The stage now
writes the database before filler, places filler of all three flavours,
and stops the router after 16 iterations.

CI found that the tile buffers of this floorplan lie 42 nm above the core
(their origin snapped up to the track grid). The floorplan script now
rounds down, and this run keeps the old floorplan.

The second detailed routing, stopped after 16 iterations, took 67 minutes
and ended with the same 4 router markers, 1,087,322 um of signal wire and
921,163 vias. The antenna check found nothing (the kit has no antenna
rules), and 686,852 filler cells were placed. Extraction, the ECO round,
the GDS and the sign-off run were not reached in this session.
