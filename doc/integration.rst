Integration notes
=================

Tapiolite-LRP is delivered as one hard macro, ``tapiolite``, of
264.6 x 176.4 um. The SoC places two instances, one per camera and eye.
The instances are identical and independent. Each has its own clocks,
resets, register port, streams and scan chains, and no signal passes
between them. What is seen at the ports and registers is specified in
:doc:`interface`, and the register map is under Registers there. This page
gives what the SoC must provide around each instance.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/flow/views``. ``make views-update`` then copies the LEF and both
timing models into ``views/``, where they are kept under version control,
and sign-off compares those copies with a rebuild.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - in ``views/``
   * - ``tapiolite.gds``
     - layout, with empty ``fakeram7_64x256`` and ``fakeram_256x64`` cells
     - no
   * - ``tapiolite.lef``
     - abstract: signal pins, supply pins on M8 and M9, M1 to M7 obstructed
     - yes
   * - ``tapiolite_ss.lib``
     - timing model at SS (0.63 V, 100 C)
     - yes
   * - ``tapiolite_ff.lib``
     - timing model at FF (0.77 V, 0 C)
     - yes
   * - ``tapiolite.v``
     - netlist without tap, filler and decap cells
     - no
   * - ``tapiolite_pg.v``
     - netlist of every cell with supply pins, for LVS and power at the top
     - no
   * - ``tapiolite_func.sdc``, ``tapiolite_shift.sdc``
     - constraints of each mode, with every figure written out
     - no
   * - ``tapiolite_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics (the kit has one set of extraction rules, so the three
       files are the same)
     - no

The GDS holds the two SRAM cells by name but empty, because the kit has no
layout for them. Integration must fill them from the SRAM vendor's layouts
under the same cell names (``fakeram7_64x256`` for the eight window banks,
``fakeram_256x64`` for the two tile buffers) before the SoC's DRC and LVS.
No arc of the timing models passes through an SRAM, because every port
is registered before and after the SRAMs, and each Liberty file's header
says so. What rests on the SRAMs' typical-only view (their power, and the
internal paths to and from them) is an estimate. Power figures are in the specification, under Power.

Placement and keep-outs
-----------------------

Place each instance in R0 or MY, with its lower-left corner on a multiple
of 0.048 um. The pins sit on the kit's M4 and M5 tracks (0.048 um pitch,
0.012 um offset) in the block's own frame, and both orientations keep them
on the SoC's tracks. MY puts the register, clock and scan pins on the west
side, which can suit the second instance. MX and R180 would put the M4
pins 0.024 um off track.

The LEF obstructs M1 to M7 over the whole outline, and the SoC must route
nothing over the macro below M8. On M8 and M9 the block's supply straps
are its pins. We recommend that the SoC keep its signals off the macro on
those layers as well, so that its grid can land on every strap. Keep SoC
standard cells at least 1.08 um from the outline, the halo that the block
keeps around its own SRAMs, so that the M4 and M5 pins have room for their
escape vias.

Pins
----

Every signal pin lies on the die edge, 0.024 um wide and 0.168 um deep,
on M5 on the north and south edges and on M4 on the east edge. The west
edge has no pins. Positions below are pin centres in the block's frame,
along the edge from the west end (north and south) or from the south end
(east), as in ``views/tapiolite.lef``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - interface
     - pins
     - from (um)
     - to (um)
   * - north
     - M5
     - camera in (``cam_*``)
     - 66
     - 1.16
     - 11.92
   * - north
     - M5
     - old background in (``bg_*``)
     - 66
     - 12.11
     - 22.86
   * - north
     - M5
     - layers out (``layer_*``)
     - 130
     - 23.05
     - 44.46
   * - north
     - M5
     - window fill in (``fill_*``)
     - 514
     - 46.72
     - 230.08
   * - south
     - M5
     - mesh in (``mesh_*``)
     - 66
     - 113.24
     - 130.57
   * - south
     - M5
     - pixels out (``pix_*``)
     - 78
     - 130.81
     - 151.36
   * - east
     - M4
     - scan (``scan_out``, ``scan_in``, ``scan_mode``, ``scan_en``)
     - 34
     - 98.36
     - 120.30
   * - east
     - M4
     - resets and clocks (``rst_n``, ``clk``, ``reg_rst_n``, ``reg_clk``)
     - 4
     - 120.97
     - 122.99
   * - east
     - M4
     - register port (``reg_*``)
     - 75
     - 123.61
     - 172.81

That is 776 pins on the north edge, 144 on the south edge and 113 on the
east edge. Within each interface the pins follow the order of the data
(``cam_valid``, ``cam_ready``, then ``cam_data[0]`` upwards), and the
LEF gives each one.

Supplies and power grid
-----------------------

The block has one supply, VDD, and its ground, VSS. Their pins are the
straps of the block's M8 and M9 mesh, and the SoC grid connects to them
on those layers.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - extent
   * - M9
     - north-south
     - 1.6 um wide, one of each net every 20 um, 13 of each: VSS at
       x = 4.28 + 20k um and VDD at x = 14.28 + 20k um (left edges,
       k = 0 to 12)
     - y = 2.151 to 174.159 um
   * - M8
     - east-west
     - 0.576 um wide, one of each net every 10.8 um, VDD centred 2.75 um
       and VSS 8.15 um above the core's south edge at y = 2.16 um (VDD at
       y = 4.622 to 5.198 um, then every 10.8 um); one more VDD strap,
       0.288 um wide, centred at y = 173.76 um, 1 um above the top VSS
       strap
     - x = 1.08 to 263.52 um

The M8 straps lie in the gaps between the block's M6 pairs, and the LEF
of a run lists each strap that was built. The SoC's M9 straps over the
macro must lie on the block's M9 straps of the same net, and its M8 must
either stop at the outline or lie on the block's M8 straps. The block's
static IR drop is computed with ideal supplies at its M9 pins. The drop of
the SoC grid up to those pins adds to it, so the SoC grid may take only
what the block's figure leaves of the specification's 3% per rail. On
flow-20 that figure is 1.72% on VDD (12.0 mV at (19.1, 160.7) um) and
1.52% on VSS (10.6 mV), so the SoC grid may drop up to about 1.2% of the
supply before the block's pins (flow-16: 1.92% and 1.66%; flow-12,
without the top VDD strap: VDD 3.04%).

Clocks
------

``clk`` runs at 889 ps (1.125 GHz) and ``reg_clk`` at 10 ns (100 MHz). The
two are asynchronous, and the block crosses between them itself, so the
SoC need hold no relation between them. In scan shift both run at 10 ns.

Each instance builds its own clock trees, and the delay from a clock pin
to the block's registers is large. The timing models carry it as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock
pin. In the views of flow-20 (rising edge, ps; flow-18's views gave
464.0 and 669.6 ps for the SS minimum and maximum of ``clk``):

.. list-table::
   :header-rows: 1

   * - pin
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 463.5
     - 670.5
     - 272.0
     - 414.6
   * - ``reg_clk``
     - 130.3
     - 149.1
     - 70.9
     - 82.4

The SoC's clock tree must treat each instance's ``clk`` and ``reg_clk``
pins as sinks with that insertion delay of their own (OpenROAD's
``clock_tree_synthesis -insertion_delay`` takes it from the Liberty view),
so that the pin gets its clock early by about the block's tree and the
registers inside line up with the SoC registers they talk to. The port
budgets below count from the block's mean arrival at its registers, which
lies between the two figures, so top-level timing with the Liberty views
accounts for the tree. The two instances need no skew between each other,
since nothing passes between them. Each one must be balanced against the
SoC logic at its own ports: the DMA agent, the pose unit and the display
pipe.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port
front end. Both are active low and may be asserted and released at any
time with respect to their clocks, because each passes a two-flop
synchronizer inside the block, for its assertion as well as its release.
Each must be held low for at least 40 ns with both clocks running.

At power-up the SoC starts both clocks, holds both resets low for at least
40 ns and then releases them in either order. The register port accepts an
access from the first ``reg_clk`` cycle after ``reg_rst_n`` is released
and completes it once the core is out of reset. ``reg_req`` must be 0
from power-up until ``reg_rst_n`` is released. Both passes are disabled
after reset (``CTRL`` is 0), so software sets ``BLEND``, ``DEPTH_RANGE``,
``AGE_LIMIT`` and ``FILL_COLOR`` and then enables the passes. A reset of
one domain alone is allowed, and :doc:`interface` (Resets) says what it
does to the streams and to an access in progress.

Port budgets
------------

The SoC may use the delay outside the block given below. The block's
inputs are registered at the pins and its outputs come from flops, except
``layer_ready`` and ``pix_ready``, which drive the output registers'
select directly and therefore have 417 ps and 507 ps inside. The delays
count from the block's mean clock arrival at its registers, and every
minimum delay is 0, so an input may change right after the clock edge but
not before it. The budgets assume each input driven by a ``BUFx2`` (RVT)
and each output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - of the period
   * - camera, old background, layers, window fill
     - ``clk``
     - 445 ps
     - 50%
   * - mesh, pixels
     - ``clk``
     - 355 ps
     - 40%
   * - register port
     - ``reg_clk``
     - 4.5 ns
     - 45%
   * - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` 0 to 14,
       in ``func``
     - ``clk``
     - 445 ps
     - 50%
   * - ``scan_in[15]``, ``scan_out[15]``, in ``func``
     - ``reg_clk``
     - 445 ps
     - 4.5%
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - 445 ps, pin to synchronizer within 889 ps
     -
   * - every port, in ``shift``
     - either, 10 ns
     - 4.0 ns
     - 40%

The DMA agent must send the old background beats of a tile without
waiting for the layers beats of that tile (see Decomposition in
:doc:`interface`). Each output tile needs its mesh record and its window
fill, and the record should finish loading at least seven cycles before the
fill's last beat, or the tile's first pair waits for it. The host must keep
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack``
rises.

Scan
----

The block is full scan with 16 chains, each from ``scan_in[k]`` to
``scan_out[k]``. In scan shift ``scan_en`` and ``scan_mode`` are 1, both
clocks run at 10 ns, every clock gate is open, and the reset pins drive
the resets directly, bypassing the synchronizers. In capture
``scan_en`` is 0 and ``scan_mode`` stays 1. In functional mode both are 0.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (flow-20)
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 653
   * - 4, 9, 14
     - ``clk``
     - 652
   * - 15
     - ``reg_clk``
     - 118

That is 9,910 scan flops (the stitching log of flow-18, whose stitched database flow-20 carries on). The four flops of the two reset synchronizers
are not scanned. The scan flop has only an inverted output, so every link
inverts, and a chain of odd length returns its data inverted at
``scan_out``. The chains are stitched after global placement and regrouped
by clock net at the clock stage, and their
lengths follow from the number of flops, which the log of that stage
gives for each run. ``make check-scan`` shifts through every chain of the
final netlist.

Open items
----------

The current design is not signed off. One ``make signoff`` from a clean
checkout (flow-21, commit fe88314) gave SIGNOFF FAIL: port skew 56.7 ps
at SS against 44.45 ps on ``u_warp.fg_wdata[236]_reg``, and the committed
timing models differ from the rebuilt ones, because the flow did not
repeat its layout. Both stand in ``signoff/pending``. flow-20, the same
RTL and flow built stage by stage, got SIGNOFF PASS on its own database;
the figures on this page and the views in ``views/`` are flow-20's. Its
setup margin at SS is +0.7 ps (the fill pin gate enables from
``fill_valid``) and its port skew 43.6 ps against 44.45 ps, so an SoC
that drives ``fill_valid`` later than the port budget allows has nothing
to spare.
Release 1.1 (flow-17) has the register port fault that the current RTL
mends (a host reset with the register port early in an access could start
a write with its reset values).
