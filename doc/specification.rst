Tapiolite-LRP specification
===========================

Tapiolite-LRP is the layered-depth passthrough reprojector of the headset
SoC, hardened as one ASAP7 macro that runs at 889 ps (1.125 GHz) at the SS
corner (0.63 V, 100 C). The SoC carries two instances, one per camera and
eye. Each frame is warped in under a third of the display period, and the
block idles for the rest, so clock gating sets its power. What is seen at the ports and registers is given in
:doc:`interface`. This page is the plan of the implementation: its units,
pipeline, clocking, floorplan and the budgets they rest on.

The block is one level, ``tapiolite``, implemented flat. At about 50,000
cells and ten macros a partition buys nothing, so the sign-off timing of the
block is its flat timing.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - reset and clocking
     - ``reset_sync``, ``clock_gate``, ``sync_2ff``
     - reset synchronizers, clock-gate and synchronizer wrappers
   * - register port
     - ``reg_frontend``, ``reg_file``
     - four-phase handshake on ``reg_clk``, registers on ``clk``
   * - decomposition
     - ``decomp_top`` and its units
     - ingest and histogram, two-means, read-back, classify and blend,
       layers queue, two tile buffers
   * - warp control
     - ``warp_top``, ``mesh_loader``, ``fill_writer``, ``window_store``,
       ``warp_sequencer``, ``coord_interp``, ``window_address``,
       ``output_queue``
     - mesh records, window fill, bank schedule, coordinates, window
       addressing, output queue
   * - sampler lanes
     - ``warp_lanes``, ``sampler_lane``, ``compositor``
     - quad select, bilinear filter, composite
   * - memories
     - ``tile_buffer_ram``, ``window_bank_ram``
     - wrappers of ``fakeram_256x64`` (two) and ``fakeram7_64x256`` (eight)

Size and lane count
-------------------

The sampler lanes set most of the area, and ``LANES`` (a parameter of
``tapiolite``) chooses one lane per layer or one lane shared by both on
alternate cycles. Both settings were synthesized with the flow's own
recipe (``make synth``, RVT at SS, flat):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cells without buffers
     - flops
     - clock gates
     - output tile
   * - 2
     - 68,660
     - 63,888
     - 9,725
     - 133
     - 384 cycles
   * - 1
     - 52,375
     - 48,789
     - 8,495
     - 127
     - 512 cycles

One shared lane comes nearer the estimate of 50,000 cells, but it takes
512 cycles a tile, and the specification's throughput goal is 384. The
block therefore keeps ``LANES`` = 2 and is 37% above the cell estimate.
The two lanes alone are about 41,000 cells, half of them in the 24
interpolation multipliers of each lane.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 889 ps in ``func``, 10 ns in ``shift``
     - everything but the register port front end
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - register port front end, asynchronous to ``clk``

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks in both
modes.

Each domain has its own active-low reset, ``rst_n`` and ``reg_rst_n``. Each
one passes a two-flop synchronizer whose first flop samples the pin, so
both the assertion and the release of the reset reach the logic on a clock
edge. An earlier plan asserted the reset asynchronously and ANDed it into
the port handshakes, but a reset falling at a random point in the cycle can
then drop a ready or valid too late for the partner's setup time, and the
partner's flops may disagree about whether a beat moved. With the assertion
synchronized, the AND gates on every ``*_valid``, ``*_ready`` and
``reg_ack`` output are driven from the synchronizer and timed as ordinary
paths. The AND still matters because it drops a port one cycle before the
port's own flop has been cleared by the synchronous reset.

Each synchronizer's second flop drives both the reset tree and the port
gates of its domain. Up to flow-7 the synchronizer had two second-stage
copies, one for the reset tree and one for the port gates, so that the
buffer tree of every synchronous reset stayed out of the port budgets. The
sign-off crossing check on flow-7 rejected that: a first stage that goes
metastable and settles late can be taken by one copy a cycle before the
other, so the two copies do not agree in every cycle. From flow-8 the
first stage feeds one flop, and placement buffers the reset tree and the
port gates as two branches of that flop's net.

Every other flop is reset synchronously or not at all, so every flop but
the synchronizers can become an SDFH scan flop, which has no reset pin. A
synchronous reset needs clock edges, so the synchronized reset is ORed into
every clock-gate enable and every gate is open during reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be held for 40 ns, with both clocks running. For ``rst_n`` the
longest path is to the register port: two ``clk`` edges into the core
synchronizer (1.8 ns), then two or three ``reg_clk`` edges through the
front end's synchronizer of the core reset (up to 30 ns), so that the front
end has dropped its request level before the core leaves reset. Ten
nanoseconds of margin round it to 40 ns. For ``reg_rst_n`` the front end
needs two ``reg_clk`` edges (20 ns) and the core's synchronizer of the
register-side reset two ``clk`` edges more, so 40 ns covers it too.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
     - port budget outside
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``reg_clk`` 10 ns
     - 445 ps memory side, 355 ps mesh and pixels, 4.5 ns register port
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - 4.0 ns on every port

In ``shift`` every clock gate is forced open through its test enable, and
the reset synchronizers are bypassed so that the reset pins control reset
directly.

Decomposition
-------------

Ingest writes each camera pixel of a tile into one of the two tile buffers
and counts it into a 16-bin histogram of 9-bit counters. At the tile's last
pixel the counts are copied into a second set, so the next tile's histogram
builds at once. The two-means unit runs on the copy for a fixed number of
cycles. The tile is read back in raster order right after its ingest, one
pixel a cycle, into a FIFO as deep as the two-means latency. Classify takes
pixels from the FIFO once the split is known, with the old background
texel from ``bg_data`` for the same pixel, and emits one ``layer_data``
beat a cycle.

Ingest of tile N+1 overlaps the read-back of tile N, so each buffer is busy
512 cycles in every two tiles and the pass sustains one pixel a cycle, 256
cycles a tile. The bin of each pixel is stored beside it in the tile
buffer (texel bits 58:55), so classify does not need the depth range again.

The histogram is kept in cumulative form. The first split of the two-means
unit always falls at bin 7, and the second always at a bin from 4 to 11,
so for each threshold from 4 to 11 the unit keeps the count of pixels at or
below it and their bin sum, plus the tile's totals. These are the only
sums the two steps read, and no adder tree follows the copy. The two-means
unit then takes 12 cycles: operands, four radix-4 division steps, the
select, operands again, four more steps and the result.

.. list-table::
   :header-rows: 1

   * - item
     - cycles or size
   * - camera beat to tile-buffer write
     - 3 cycles (pin register, offset, bin, write)
   * - two-means, from the histogram copy to the split
     - 12 cycles
   * - pixel FIFO
     - 16 entries of 50 bits
   * - old background
     - pin register and a 3-entry queue
   * - layers queue
     - 3 entries and the output register, 4 credits
   * - last camera beat to first layers beat
     - 19 cycles

The FIFO is deeper than the two-means latency because the next tile may
start writing a buffer while its read-back still has up to four reads
left. A buffer is offered to the next tile only when the FIFO has room for
all of them. The steady occupancy is 12, so a FIFO of 15 entries would lose
throughput.

Warp
----

Each output tile is 16 x 16 pixels, produced as 128 adjacent pairs. The
source window of each layer is 32 x 32 texels, stored as 16 x 16 quads in
four ``fakeram7_64x256`` banks, one 256-bit quad a word. Quad (qx, qy) lies
in bank {qy[0], qx[0]} at address {qy[3:1], qx[3:1]}, so any quad-aligned
4 x 4 window reads one word from each bank in one cycle. Which bank holds
the window's first quad depends on the origin's parity, so the lane swaps
the four words by that parity before it selects.

Fill and warp share the single-port banks. A tile takes 256 fill cycles
(the foreground window, then the background window) and 128 read cycles,
so an output tile leaves every 384 cycles. The warp pipeline drains while
the next tile fills.

Front stages
~~~~~~~~~~~~

Coordinates are computed ahead of the issue, in six stages that hold
together while the next pair cannot issue. The formula of the interface is
rearranged exactly as ``16 * TL + (BL - TL) * j + 8`` per row and
``(16 * left + width * i) >> 8`` per pixel, with the corner differences
formed in the mesh loader. Each multiply by a 5-bit factor is split into a
carry-save stage and an add stage, because a one-cycle multiply and add
needed about 19 gate levels at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F0
     - pair generator
   * - F1, F2
     - row carry-save, row sum (left edge and width)
   * - F3, F4
     - pixel carry-save, pixel sum (coordinates)
   * - F5
     - clamp and origin quad
   * - issue
     - offsets, bank addresses, chip enables and sideband registered, an
       output slot taken

Pipeline from the window read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - bank address sampled (window read), offsets and parity decoded
       into one-hot row and column selects
   * - E1
     - bank data, 9:1 quad select by the registered selects, presence
       and age, absent-texel substitution
   * - E2, E3
     - horizontal interpolation: multiply, then add and round
   * - E4, E5
     - vertical interpolation: multiply, then add and round
   * - E6
     - composite
   * - E7
     - output register, ``pix_data`` at the port

A pair is at the port 7 cycles after its window read, against the
specification's limit of 9. With one shared lane it is 8. The pair read at
the second low edge of a two-cycle ``pix_ready`` dip after a steady stretch
takes 9, with nine pairs ahead of it in the full output queue.

The select stage has the deepest logic in the lanes. Decoding the offsets
there as well put a compare and two levels of select buffers ahead of the
9:1 select, and that path set the block's slack at placement. The decode
therefore runs at E0, from the registered sideband, in the cycle in which
the banks are read, and costs no cycle. E1 is left with the AND-OR of bank
words and registered one-hot selects, then the substitution. Each column
select is registered once per physical row, and each row select once for
the left and once for the right texels, so every select flop drives a
single 47-bit texel pick. The copies are kept flops, because synthesis
would otherwise merge them.

The output queue reserves a slot for each pair at issue. The credit loop R
is 10 cycles: issue to read 1, read to port 7, port to transfer 1, and the
registered transfer back to the next issue 1. The queue has exactly R slots
(the output register and a 9-entry FIFO, bypassed when empty). Nine slots
gave 398 cycles a tile, and eleven gave latencies of 10 cycles after a
stall. With one lane R is 11 at one pair every two cycles, and the same ten
slots suffice.

Register file
-------------

The front end on ``reg_clk`` samples ``reg_req`` at every edge, and the
request's write enable, address and data at the same edge behind a clock
gate that is open while no request is sampled. A start then moves these
fields into the hold register that the core reads. A host that is reset
with the port can lower ``reg_req`` and change its fields in any cycle, and
the access still starts with the fields of its own request or not at all.

The register file sits on ``clk`` behind the request synchronizer. The
two 32-bit tile counters (``DECOMP_TILES`` and ``WARP_TILES``) are split
at bit 8. A carry flag is registered with each counter and is 1 exactly
while its low byte is 255, so the upper 24 bits step on the same tile as
a full 32-bit increment would. A read sees the exact count in every cycle,
and the longest carry chain starts at a flop and spans 24 bits instead of
32.

Clock gating and power
----------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en`` and the synchronized reset ORed into
the enable. Each unit has a coarse gate on its busy state, and each
pipeline stage's register group a fine gate on the valid of the stage
before it. The input pin registers are gated on the pin's valid ANDed with
the block's own registered ready, so that the 640 fill, camera and
background pin flops do not clock while a source waits. SRAM ``ce_in`` is
low when a bank is not accessed.

The multipliers of coordinate interpolation and of the sampler lanes need
no isolation gates. Each takes its operands from registers whose clock
gate opens only for a valid pair, so the operands hold still between pairs
and the multipliers do not toggle, and the result registers load on the
same valid. Up to commit e6d724b the operands were also ANDed with copies
of the stage valids. Those ANDs acted only during reset, and on the
synthesis netlist they changed standard-cell power by less than the
synthesis noise in each of the three workloads while adding one gate level
to the worst path at SS, so they were removed after the freeze
(runs/isolation.rst).

Floorplan
---------

The RTL was frozen at commit 1eb94c4, and later changes need a reason from
a report, a review or a failing test. The outline was set at that freeze
from the cell area of the first full run, flow-5, on the provisional 240 x 160 um outline. The macros take
13,853 um2 (eight banks of 33.25 x 46.8 um and two tile buffers of
16.72 x 42.0 um). After the clock tree and its repair the standard cells,
taps included, took 11,113 um2, and global routing and its repair were
allowed 3% more, so the cells come to 11,447 um2 and the core must hold
25,300 um2 at 56%, or 45,180 um2. The core sits 1.08 um inside the die on
the west and east and 2.16 um on the south and north, so a 1.5:1 die of
width W has a core of (W - 2.16) x (W / 1.5 - 4.32). That gives a die of
264.6 x 176.4 um (46,675 um2) and a core of 262.44 x 171.99 um
(637 rows), 45,137 um2. The runs that followed are recorded in runs/.

::

   north pins: cam, bg, layer (west-centre), fill (over both channels)
   +--------------------------------------------------------------+
   | TB0 TB1  decomposition    fill staging   register file, CDC   |  east pins:
   +------+-------+------+-----------+------+-------+------+-------+  reg, clocks,
   | FG0  | fg    | FG1  | warp ctrl | BG0  | bg    | BG1  |          scan
   | MY   | lane  | R0   | compositor| MY   | lane  | R0   |
   | FG2  |channel| FG3  | coords    | BG2  |channel| BG3  |
   +------+-------+------+-----------+------+-------+------+
   south pins: mesh and pix, at the middle

The four bank columns leave 129.44 um of the core's width to the two lane
channels and the middle region. Up to flow-7 it was shared by estimated
areas (2,400 um2 a lane, 1,600 um2 for the middle), which gave lane
channels of 48.5 um and a middle region of 32.5 um. After flow-7's tree the
band beside the columns held 1,610 um2 of cells in each lane channel and
1,643 um2 in the middle region, which sat at the placement density while
the lane channels were a third full. Each lane channel keeps its two 4 um
pin-edge strips, and the other 113.44 um are now shared in proportion to
those measured areas: lane channels of 8 + 113.44 x 1,610 / 4,863 = 45.5 um
and a middle region of 38.4 um, at equal density. The camera, background and layers pins
sit at the west end of the north edge, over the tile buffers, rather than
west of centre, so that the fill pins run unbroken from the foreground
channel to the background channel.

The eight banks stand in four columns of two, flush with the south core
edge. Each column faces a lane channel with its pin edge, so that each
lane's 1,024 read bits stay inside its channel. The tile buffers sit in the
north band under the camera and layer pins, TB0 mirrored and TB1 not, with
the ingest and classify logic in a channel between their pin edges.

The power grid has M1 and M2 rails, straps on M5 and M6 over the cells, M5
straps over the macros (whose supply pins are M4 bars), and a mesh on M8 and
M9, whose straps are the block's supply pins. Signals use M1 to M7.

* M5: 0.12 um straps, one pair every 5.4 um, joined to the rails by stacked
  vias; M6: 0.288 um straps, one pair every 5.4 um, joined to M5.
* M8: 0.576 um straps, one of each net every 10.8 um, in the 4.7 um gaps
  between the M6 pairs, so that the stacked vias from M5 to M8 never land on
  an M6 strap of the other net. No row is then more than 5.4 um of M5 from
  its net's M8. With one strap of each net every 20 um (flow-9), sign-off read
  7.97% of drop on VDD in the top rows between the tile buffers, 18 um from
  the nearest VDD strap, and 4.38% on VSS. The straps were 1.6 um wide up
  to flow-10, whose stacks' M6 pads then broke M6.W.2 (at most 0.64 um
  across); at 0.576 um sign-off read 3.04% on VDD in the channel between the
  tile buffers at the top edge (flow-12), where the top VDD strap of the
  pitch lies 7.2 um below the core's edge. One more VDD strap, 0.288 um wide,
  runs 1 um above the top VSS strap (centre y = 173.76 um); at 0.576 um the
  grid builder left it out for its spacing to the VSS strap. With it,
  sign-off read 1.90% on VDD and 1.69% on VSS (flow-13), and 1.92% and
  1.66% on flow-15.
* M9: 1.6 um straps, one of each net every 20 um; M8 and M9 carry the pins.
* Macros have a grid of their own (M5 only, joined to their M4 bars and to
  M8). Its M6 straps of flow-9 met the core's off pitch at each halo edge,
  and the joined shapes broke M6.W.2 (105 markers). The core straps stop
  1.08 um from a macro's pin edges and 0.5 um from its other two, so that
  they still cross the rail of the first row above and below it (rows stop
  1.08 um short of a macro).

The static drop that OpenROAD computes for flow-9's placed design at SS fell
from 7.3% (VDD) and 9.7% (VSS) with flow-9's grid to 1.6% and 2.1% with this
one; the limit is 3%, and sign-off's own figure is in the run records.

Clock trees
-----------

Both trees are built by OpenROAD's tree builder on the placed design, from
BUFx4 and BUFx8 with a BUFx12f root, and the builder balances the branches
behind the 147 clock gates with delay buffers. Clock wires are
estimated on M5, since clock nets route on M4 to M7. The builder's branch
points can fall on an SRAM; the buffer is then put at the SRAM's nearest
edge, which in flow-7 left 84 of 1,402 tree buffers more than 25 um from
their loads and gave the worst hold path a 473 ps clock slew. Every tree
buffer that drives two or more pins and lies more than 20 um from their
centroid is therefore moved to it before legalization (six passes, so that
a buffer sees its children where they end up); in flow-8 one buffer stayed
more than 25 um away. The builder places each
root buffer at the middle of its tree. That left the port's BUFx2 driver (the
SDC's) a long wire and a 230 ps slew at the root, so the root buffer is
moved beside its clock pin.

The builder's sink clustering can leave a lone register far from the rest of
its leaf: in flow-9 ``u_warp.fg_wdata[255]_reg`` hung 80 um from its leaf
buffer and had a 100.9 ps clock slew at TT, against 60 ps. A register or
gate more than 30 um from its leaf buffer therefore moves to the nearest
leaf buffer of the same tree (the same net above the first gate or port),
if that one is less than half as far away.

The ten SRAM clock pins are taken off the clock net before the tree is
built, because the builder would give them a macro tree of their own. Each
SRAM then gets a BUFx4 beside its clock pin, fed from the tree buffer whose
arrival puts the SRAM about 50 ps ahead of the mean arrival at the flops at
SS. The branch is measured and moved to a better tap in four rounds. The
lead gives the SRAM inputs the hold margin the macros need and their read
path more of the cycle.

The mean arrival at the flops is about 580 ps at SS, which is long for an
889 ps cycle. The 5% derate then costs about 55 ps on every port path, since
the port budgets count from the mean arrival and the input's clock shares
no path with the flop's. A gate's enable is checked at the gate's own
clock pin, which the builder puts a whole branch ahead of the gate's flops:
on flow-12 the fill pin gates were about 200 ps ahead, and their enables
from ``fill_valid`` kept about 140 ps of the cycle after the 445 ps input
budget, the uncertainty and the gate's setup time. A gate whose enable
comes from a port therefore has few flops behind it (the fill pin register
has a gate for each 32 bits), and after the tree is built each such gate
with at most 48 flops becomes an ICGx5 beside them that drives them on one
net, with the builder's branch below it taken out (20 gates: the sixteen
fill pin gates and four control gates of the camera, background and mesh
inputs). Each such gate's flops are then split into those that capture an
input port and the rest, and each side is cut into runs of at most 16
flops along its longer extent; each run after the first gets a copy of
the gate (same clock, enable and test enable) on a net of its own, at its
flops' median. On flow-13 fill pin gate 0 also clocked the 16 flops of
the beat counter, about 40 um from its pin flops: with 48 flops on one net
the gate was about 60 ps slower than the other pin gates, so its clock pin
came about 90 ps earlier and its enable missed by 50.7 ps at sign-off,
and an ICGx5 on 32 pin flops gave them up to 63 ps of clock slew at TT
(limit 60 ps). With runs of 16 the global routing stage of flow-15 ended
at -15.2 ps on these enables, against -35.3 ps with only the beat counter
cut off (flow-14). The ICGx5 keeps the ICGx1's 2.1 fF clock pin and drives 23 fF in
63 ps at SS; the ICGx8DC, faster still, has a 5.6 fF clock pin, which
slowed the taps that the gates were hung on, and a setup time of about
120 ps against the ICGx5's 70 to 80 ps. The balancing then hangs each such
gate's clock pin where its flops land 15 ps after the mean (not on it), so
that the enable gets those 15 ps; the port skew limit keeps 29 ps. The ECO
round delays the clock of a gate whose enable still misses setup, while
its flops stay 10 ps inside the skew limit with 30 ps counted for the
buffer. Those delay buffers go in before the ECO's incremental global route
opens, so a buffer that nothing moves later leaves its net outside the
session; such a net gets the guides of a local net (M1 to M3 over the
gcells of its pins), and the ECO stage fails if any net with two or more
pins has no wiring after its detailed route (on flow-13 two such nets
were left unrouted, and sign-off found them open).

Far sinks of a tree net, more than 40 um from its driver, get a BUFx4 per
cluster of sinks within 30 um of each other. One buffer at the centroid of
all of them (flow-12) sat between ``u_warp.u_sequencer.reads_open_reg``
and two registers 80 um away, and drove 18 fF of wire: that register's
clock slew was 72.2 ps at TT.

After the tree the constraints are read again with ``clock_tree_built``
set, so the port budgets count from the real mean arrival. Each later stage
reads them once its parasitics are in (global routes or extraction), since
the SDC picks the register that the budgets count from as it is read: on
flow-12 every stage read it before any parasitics, and the final stage's
report read the fill gate enables at -132.3 ps where sign-off read
-38.4 ps. Setup is then
repaired, hold at FF with a 5 ps margin, and setup once more, because hold
buffers on a shared input net cost setup at SS.

Scan
----

The block has sixteen chains, fifteen on ``clk`` and one on ``reg_clk``, so
no chain mixes clocks and no lockup latch is needed. Synthesis maps every
flop to DFFHQN, and the floorplan stage rebuilds each one as an SDFH of the
same drive under the same name, with SE on ``scan_en``. The four flops of the
two reset synchronizers stay DFFHQN, because a scan path into them would
defeat the synchronizer (``u_rst_core`` and ``u_rst_reg``:
``u_sync.stage_1_q_reg`` and ``rst_sampled_reg``).

The chains are stitched after global placement. The ``clk`` flops are
ordered along a serpentine of 5.4 um horizontal bands across the core (by
band, then along the band, west to east in even bands and back in odd ones)
and cut into fifteen chains of 656 or 657 flops, and the 79 ``reg_clk`` flops make
chain 15. The first stage of each other synchronizer (request, acknowledge
and core reset level) is always followed in its chain by its own second
stage, so its output still feeds only that flop. SDFH has only an inverted
output, so every link inverts, and each ``scan_out`` is driven by a buffer
from the last flop of its chain. Up to flow-7 the two sort keys were
applied in the wrong order, so the chains ran along columns and each link
crossed the core's height (mean link 35.8 um, 354,781 um of scan wire in
all); from flow-8 the mean link is about 2 um (19,752 um in all), and the
floorplan check holds the mean under 10 um and every link under 200 um.

The clock stage regroups each chain by the clock net that drives its flops,
after the tree is built and before its hold repair (``flow/scan_order.tcl``).
A chain keeps its flops and its ports; the flops of one leaf net follow one
another, each group where its first flop stood in the serpentine, and a
synchronizer's first stage keeps its second behind it. A link between two
leaves sees their skew: on flow-12's tree 1,122 scan-in pins missed hold at
FF before repair, and the repair inserted 12,510 hold buffers at its 20 ps
margin; regrouped, 230 missed and it inserted 6,790, for 34.2 mm of scan
links against 20.5 mm (``scripts/scan_order_trial.tcl``,
runs/scan_order.rst).

In the functional mode ``scan_en`` is held at 0 by case analysis. The flow
itself leaves it free, so that hold repair sees the scan paths, and bounds
its paths at about the shift period (11 core cycles). Sign-off times it in
the shift mode at 10 ns with 4.0 ns outside.

Routing and closure
-------------------

Before global routing proper, the gated groups are balanced once more on
the first global routes' parasitics (``flow/route_balance.tcl``): the
clock stage balances them on placement estimates, which the clock nets'
routes do not keep (on flow-11 31 of the 146 gated groups lay more than
30 ps off the mean on the global routes, and the bg lane's stage-1 group
was 38.7 ps late against its stage-2 group's 25.1 ps early). The moves are
the clock stage's, with taps within 40 um, and the moved nets are routed
again in an incremental session after each round. At the clock stage and
here, a round of the port groups after which more port flops lie beyond
the 44.45 ps limit than before it is taken back whole and ends the rounds:
each kept move loads its tap, and on flow-13's clock stage the rounds within
80 um took the port flops beyond the limit from 89 to 207. That stage writes its
own database, since a repair in the same session after such moves stopped
with EST-0104.

Global routing runs on M2 to M7 (clock nets on M4 to M7) with every
layer's capacity reduced by a quarter. The placement estimate counts
0.17 fF/um along each net's Steiner tree, which proved optimistic for long
nets, so timing is repaired once more on the global router's parasitics:
slew and capacitance first, then setup with a 10 ps margin, hold at FF with
a 10 ps margin (the clock stage takes 20 ps, where each hold buffer is
cheap), and setup again. After each repair only the nets that it and
legalization changed are routed again, in an incremental session, as the
stock flow does. Up to flow-9 the whole design was routed globally a second
time instead; every net moved, the clock nets too, and hold at FF went from
+5.0 ps at the end of repair to -39.4 ps on the new routes. Detailed
routing stops after 16 iterations; the database is written before filler,
and filler of all three flavours fills the rows.

The ECO round extracts the routed database and repairs what the extracted
parasitics show. It delays the clock of a gate whose enable misses setup,
and of a gated stage whose flops capture failing paths while the paths they
launch keep 25 ps more than that miss (at most two buffers a gate, and never
where the gate's latest flop would leave the port budget's 44.45 ps); then
it repairs slew and capacitance, setup with a 15 ps margin, hold at FF with
a 10 ps margin, and setup again. Setup repair there only sizes, swaps Vt
and swaps pins: its buffering and cloning moves build trees from the global
routes, and on flow-8's and flow-9's routed databases the first such move
stopped the repair (RSZ-0074, a two-pin net's tree reaching one pin). The
cells that repair leaves unchanged are locked while the legalizer places
the new and resized ones. Only the nets that the repair touched lose their
wires; the router's access points go into the database before their global
routes are made (without them the global router could end a guide beside
the router's access point, and the detailed router then stopped with
DRT-1231 on flow-9 and flow-10), and the touched nets are routed in detail
over the routes of the rest, in a session of its own. If that fails, the
whole design is routed again (``ECO_ROUTE=full``), and the ECO's log says
so.

A second round, the trim stage (``flow/eco_trim.tcl``), works on the ECO's
routed database with the parasitics extracted from it. The first round
times the nets that it changes without any wire (the resizer's estimate is
empty once a SPEF is read, EST-0027), so on flow-15 its +15.0 ps of setup
and +10.0 ps of hold read -14.9 and -8.4 ps once routed; the worst setup
path then ran through a 25-load net of a resized buffer whose new route
added 30 ps. The trim round gives the nets that it changes placement
estimates and keeps the extracted parasitics of the rest. It first moves
the clocks of port registers beyond 40 ps of the mean arrival in the
flow's timing (with the 5% late derate; on flow-16 the flow's offsets were
0.92 to 1.22 times sign-off's, whose limit is 44.45 ps; the round's set of
port registers leaves out the scan chains' end registers, which sign-off
counts, since it times ``scan_in`` to the scan-in pins in the functional
mode too):
for a late register, the highest node of the tree above it whose port
registers are all beyond 40 ps, with at most 16 other registers below it,
is taken off its net and joined to the net one to three levels up, the
fewest levels that bring each of those port registers within 28 ps, passing
buffers only (never a clock gate or an inverter); early port registers on
one net get a BUFx4 ahead of their clock pins. Macro
clock pins below a moved node move with it; the count of 16 takes in
registers only. A port register that captures earlier now has less setup
time on its input path and more hold time: the hold buffers in front of
its data pin are taken out, from the register backwards, while setup is
short of 15 ps and hold at FF keeps 10 ps over them. The driver of a
clock gate's enable that misses setup moves beside the gate when it drives
nothing else and stands more than 10 um away, because the enable is checked
at the gate's clock pin, ahead of its flops, and a long enable net adds its
wire and a slow transition to the gate's setup time. These edits are made
before the incremental global route opens (inside it ``remove_buffers``
stopped with GRT-0703, the router holding no segments for the nets that it
merges), and each changed net is disconnected from one load and connected
again inside the session, so that the router routes it afresh. Repair
follows as in the first round, without buffer removal, which stopped with
the same error inside the session. A touched net left without guides gets
local guides as above, the touched nets are routed in detail, and the
wiring check runs on the result.

Both rounds resize cells, whose nets are then routed again, and on the
background lane's wide fan-out nets the routed delay came out 30 to 36 ps
above the rounds' estimates (flow-15's ECO: +15.0 ps estimated, -14.9 ps
routed; flow-16's trim round: +15.2 and -20.6 ps). The flavour stage
(``flow/eco_vt.tcl``) therefore changes only threshold
flavours: the kit's RVT, LVT and SLVT cells have the same size and pins
(their LEF macros differ only in the threshold layer), so a swap keeps
every route and the extracted parasitics stay exact. Round by round, the
slowest data cell of each path within 8 ps of setup goes one flavour
faster, until none is left or a round changes nothing; a swapped cell on
a path that then comes within 2 ps of hold at FF goes back. Before that,
a port register beyond 40 ps after the mean (scan chain ends included)
gets the buffer that drives its clock net one flavour faster, unless hold
at FF then comes within 2 ps or a port register on that buffer falls below
-40 ps; an early port register has no such move, since the tree's buffers
are RVT, and is reported. Other clock tree cells and registers are not
swapped.

A last round, the fix stage (``flow/eco_fix.tcl``), mends on the flavour
stage's database, with the trim round's extracted parasitics (exact there,
since flavour swaps change no wire), what the earlier rounds leave; each
rule acts on the cause of one kind of miss and is reported:

* A signal net of 20 loads or more with a load over 300 ps of slew (the
  limit is 320 ps at FF), or with a load that misses 10 ps of setup behind
  over 40 ps of wire, has its loads split by halving the longer side of
  their spread until each group holds 20 at most; each group gets a
  BUFx6f at its centre, driven by the net's driver.
* A port register beyond 44 ps after the mean (in the flow's timing,
  within 2 ps of sign-off's on flow-18) behind a clock gate of four
  registers or fewer gets the gate's smallest size that brings them
  within 32 ps with 10 ps of enable slack left. Otherwise the highest
  branch above it (through buffers and clock gates) whose port registers
  are all beyond 32 ps, with at most 16 other registers, is joined to the
  input net of the buffer above it, if that brings them within 32 ps and
  every data pin and enable in the branch keeps 3 ps of setup. Where no
  branch can be so hung, the branches from the register up are tried
  through a new buffer on that net (BUFx2 or BUFx4f, SLVT, LVT or RVT),
  whose delay takes back part of the step; of the buffers that leave 3 ps
  of setup, timed again with the buffer in place (the shorter common
  clock path takes more slack than the step), and bring the registers
  within 40 ps, the one that brings the register nearest the mean stays.
  On flow-21's database a foreground write data flop 57.9 ps late had
  38.9 ps of scan-in slack for a direct step of 37.8 ps, and the classify
  valid flop at 49.1 ps a step of 76.7 ps for 71.3 ps of slack.
* A clock gate whose enable misses setup, ahead of port registers that
  are all more than 15 ps early, gets a BUFx4 ahead of its clock pin: the
  check and its registers come later together.
* A clock buffer whose registers see over 62 ps of clock slew at SS (56 ps
  at TT, by flow-18's ratio of 0.90; sign-off's limit is 60 ps at TT)
  moves to the centre of its loads' spread if they spread over 60 um or
  less and it stands more than 5 um from that centre. Over a wider spread
  it stays, and each of its registers over 62 ps gets a BUFx4f (SLVT)
  beside its clock pin, which restores the edge for about 15 ps of delay:
  on flow-19 the port register tree's buffer above the ready flops, moved
  to the centre of a 111 x 62 um spread, gave the camera ready flop
  95.7 ps at TT.

Hold repair with a 5 ps margin follows, and slew repair if a violation is
left; there is no setup repair, because on flow-18's database it turned a
-4.4 ps enable into -14.7 ps of estimate, the placement estimate of each
net that it changed reading worse than the extracted parasitics it
replaced. The splits are made inside the incremental global-route session
(made before it, some of their nets got no guides), the clock edits
before it as in the trim round. Only new, resized and moved cells are
legalized; the nets that they touch, and the nets that a cell left or
joined, lose their wires and are routed in detail over the rest
(``flow/route_fix.tcl``), and the wiring check runs on the result.

The final stage renames any net that carries a port's name without
being that port's net (the shared tie-low net was called ``scan_out[0]``,
which a netlist would join to the port), writes the DEF and extracts the
final parasitics; the GDS is merged by KLayout from the DEF with every LEF
named.

Power
-----

Power is computed by OpenSTA on the routed netlist (``final.v``) with its
extracted parasitics (``final.spef``), from the activity of three runs of
the testbench on that netlist at 889 ps. Each run covers a window of 1,536
cycles: ``workload`` runs both passes at full rate, ``decomp`` runs
decomposition alone, and ``idle`` keeps the clock running with no traffic.
``make check-power`` simulates the three runs and judges the
specification's ratios at TT. ``make power-table POWER_RUN=flow-N`` reads
the same VCDs, simulating them only if one is missing, at TT, SS and FF
with one corner's cell libraries in each session, and writes
``power/power_table.txt`` in the build folder. It prints the rows in the
order of the table below, so the table can be replaced from its output.

.. list-table::
   :header-rows: 1

   * - workload
     - corner
     - standard cells (mW)
     - SRAMs (mW)
     - total (mW)
     - run
     - netlist
   * - ``workload``
     - TT
     - 27.63
     - 31.56
     - 59.19
     - flow-16
     - final.v + final.spef
   * - ``decomp``
     - TT
     - 8.82
     - 31.55
     - 40.37
     - flow-16
     - final.v + final.spef
   * - ``idle``
     - TT
     - 2.20
     - 31.55
     - 33.75
     - flow-16
     - final.v + final.spef
   * - ``workload``
     - SS
     - 22.18
     - 31.56
     - 53.74
     - flow-16
     - final.v + final.spef
   * - ``workload``
     - FF
     - 35.79
     - 31.56
     - 67.35
     - flow-16
     - final.v + final.spef

The table is the output of ``make power-table POWER_RUN=flow-16`` on
flow-16's final database. The specification's ratios are those of the
standard cells at TT. On flow-16 idle is 8.0% of full load (limit 15%)
and decomposition alone 31.9% (limit 40%); flow-12 gave 7.5% and 31.1%,
flow-10 7.3% and 30.5%. Sign-off's own power figure for the ``workload``
run at TT, with its own activity and the SRAMs' view, is 73.95 mW on
flow-16 (74.25 mW on flow-12); the difference to this table's 59.19 mW
lies mostly in the SRAMs and has not been traced.

The SRAM column, and the totals that include it, are estimates. The
macros have a typical view only (0.7 V, 25 C), and the flow reads that
view at every corner, so the SRAM figures are the same at SS and FF. The
view charges 1.345 pJ on each edge of a macro's clock pin whether
``ce_in`` is high or not, plus 129 uW of leakage. The SRAM clocks are not
gated, so clock energy and leakage alone give the ten macros 31.5 mW, and
the column hardly moves with the workload. What ``ce_in`` saves will only show with the
vendor's models.

Only the cell libraries change with the corner. The activity is the same
simulation at 889 ps for all three, so the SS and FF rows show the effect of
supply voltage and temperature at the same clock rate, and not the power at
another frequency.
