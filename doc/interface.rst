Tapiolite-LRP interface
=======================

Tapiolite-LRP is a layered-depth passthrough reprojector. Decomposition takes
camera tiles of 16 x 16 pixels and splits each one into a foreground and a
background layer. Warp takes both layers of a source window, resamples them
through a per-tile mesh and composites them into output pixels. This page
gives what is seen at the ports and registers, fully enough to verify the
block from. The plan of the implementation is in :doc:`specification`.

Ports
-----

Every stream is valid/ready: a beat moves at a rising edge of ``clk`` where
both valid and ready are 1. A source must hold valid and data until the beat
moves. Ready may rise and fall freely.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - east
     - core clock, 889 ps, or slower up to 2 ns
   * - ``rst_n``
     - in
     - 1
     -
     - east
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - east
     - register port reset, active low
   * - ``cam_valid``, ``cam_ready``, ``cam_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - north
     - camera pixels, one texel a beat
   * - ``bg_valid``, ``bg_ready``, ``bg_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - north
     - old background, one texel a beat
   * - ``layer_valid``, ``layer_ready``, ``layer_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - north
     - both layers of one pixel a beat
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 512
     - clk
     - north
     - source window fill, two quads a beat
   * - ``mesh_valid``, ``mesh_ready``, ``mesh_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - south
     - mesh records, five beats a tile
   * - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_tag``
     - out, in, out, out
     - 1, 1, 60, 16
     - clk
     - south
     - output pixels, one adjacent pair a beat
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - reg_clk
     - east
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - east
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - east
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - east
     - scan chains (15 on ``clk``, 1 on ``reg_clk``)

Every input is registered next to its pin, and every output comes from a
flop followed only by the reset gate. ``pix_ready`` and ``layer_ready`` are
the exception: each one drives its output register's hold-or-advance select
and its queue's pop directly, so the streams move one beat a cycle.

Texel format
------------

A texel is 64 bits. The same format serves camera pixels, old background,
both layers and the source window.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - R
     - red, unsigned
   * - 19:10
     - G
     - green, unsigned
   * - 29:20
     - B
     - blue, unsigned
   * - 45:30
     - depth
     - unsigned, larger is further away
   * - 53:46
     - age
     - frames since the background texel was last refreshed
   * - 54
     - present
     - the texel holds a foreground pixel (foreground layer)
   * - 58:55
     - bin
     - ignored on input, 0 on output
   * - 63:59
     - reserved
     - ignored on input, 0 on output

Camera beats use R, G, B and depth. Old background beats use R, G, B, depth
and age. An output pixel is 30 bits in the same order (R in bits 9:0, G in
19:10, B in 29:20).

Decomposition
-------------

Camera tiles arrive one after another, 256 beats a tile in raster order
(pixel x = beat index bits 3:0, y = bits 7:4). The old background stream
carries one texel for every camera pixel, in the same order, and the layers
stream returns one beat for every camera pixel, in the same order. A tile
starts with the beat after the last beat of the previous tile, or with the
first beat after reset. Once a write that sets ``CTRL.DECOMP_EN`` has been
acknowledged, tiles are accepted. Once a write that clears it has been
acknowledged, no tile's first camera beat is accepted, and a tile whose
first beat moved earlier is finished.

A pixel's layers beat leaves only after its old background beat has moved,
so a source must not wait for layers beats before sending background.
A source must not wait for background beats before sending camera beats
either, because background beats are taken only after the tile's last
camera beat. ``cam_ready`` and ``bg_ready`` may stay low while layers beats
wait on ``layer_ready``. The camera stream runs at most two tiles ahead of
the layers stream: a tile's first camera beat can move while the layers
stream is still in the tile two before it, never three before.

Tile configuration
~~~~~~~~~~~~~~~~~~

``DEPTH_RANGE`` and ``BLEND`` are sampled at the ``clk`` edge at which a
tile's first camera beat moves, and that tile uses the sampled values
throughout. At the ports, a write whose ``reg_ack`` rose before that beat
moved applies to the tile, a write whose ``reg_req`` rises after it applies
from the next tile, and either is allowed in between.

Histogram
~~~~~~~~~

Each pixel's depth bin is::

    bin = 0                                   if depth < BASE
    bin = min(15, (depth - BASE) >> SHIFT)    otherwise

The tile's histogram counts its pixels in each of the 16 bins (0 to 256).

Two-means split
~~~~~~~~~~~~~~~

Centroids are kept in sixteenths of a bin. They start at ``c0 = 0`` and
``c1 = 240``. Exactly two update steps are made, each as follows::

    near       = bins b with 32 * b <= c0 + c1; far = the other bins
    n_near     = sum of count[b] over near;  s_near = sum of 16 * b * count[b] over near
    c0         = (s_near + (n_near >> 1)) / n_near    (integer division; c0 unchanged if n_near = 0)
    c1         = likewise over far                     (c1 unchanged if n_far = 0)

After the second step a bin b is near when ``32 * b <= c0 + c1``. A pixel
whose bin is near is foreground, any other is background.

For example, a tile with 100 pixels in bin 2 and 156 in bin 12: the first
split puts bins 0 to 7 near, so c0 = 32 and c1 = 192. The second split puts
bins 0 to 7 near again (32 * 7 = 224 <= 224), and the centroids do not move.
Bin 2 is foreground and bin 12 background.

Classify and blend
~~~~~~~~~~~~~~~~~~

For camera pixel C and old background texel O of the same position, the
beat ``layer_data`` holds the foreground texel in bits 63:0 and the
background texel in bits 127:64.

.. list-table::
   :header-rows: 1

   * - pixel
     - foreground texel
     - background texel
   * - foreground
     - C's R, G, B and depth, age 0, present 1
     - O's R, G, B and depth, age min(255, O.age + 1), present 1
   * - background
     - all zero
     - blend of O and C on R, G, B and depth, age 0, present 1

The blend of old value o and new value n, with shift k from ``BLEND.K``, is
``o + ((n - o + h) >> k)``, where ``h = 2^(k-1)`` for k > 0 and 0 for k = 0,
and ``>>`` is an arithmetic shift of the signed difference (rounding half up).
The result always lies between o and n, so it never overflows. For example,
o = 100, n = 103, k = 1 gives 100 + (4 >> 1) = 102; o = 103, n = 100, k = 1
gives 103 + (-2 >> 1) = 102.

Throughput
~~~~~~~~~~

With every valid held at 1 and ``layer_ready`` at 1, a layers tile leaves
every 256 cycles after the first tile. With ``layer_ready`` and
``bg_valid`` at 1, and the previous tile's layers beats all gone by its
last camera beat, a tile's first layers beat leaves at most 20 cycles after
that beat.

Warp
----

Warp produces output tiles of 16 x 16 pixels as 128 pairs, in raster order of
pairs: pair p covers pixels (2 * (p mod 8), p / 8) and (2 * (p mod 8) + 1,
p / 8). Each output tile needs one mesh record and one window fill, in the
same order as the tiles.

Mesh record
~~~~~~~~~~~

Five beats on ``mesh_data``:

.. list-table::
   :header-rows: 1

   * - beat
     - bits 31:0
     - bits 63:32
   * - 0
     - tag in 15:0, rest 0
     - 0
   * - 1
     - foreground corner TL
     - foreground corner TR
   * - 2
     - foreground corner BL
     - foreground corner BR
   * - 3
     - background corner TL
     - background corner TR
   * - 4
     - background corner BL
     - background corner BR

A corner is a source position in texels of the layer's window, u in bits
15:0 and v in bits 31:16, each signed with 6 fraction bits. TL belongs to
output pixel (0, 0), TR to (16, 0), BL to (0, 16) and BR to (16, 16). The
tag is returned on ``pix_tag`` with every pair of the tile.

The block holds two records: the one in use and the next, so the next
record can load while a tile is warped. The next record goes into use, and
a third can load, at the latest once the tile's last window read has been
made and the next record has loaded.

Window fill
~~~~~~~~~~~

Each layer's source window is 32 x 32 texels, stored as 16 x 16 quads of
2 x 2 texels. A quad is 256 bits: texel (0, 0) in bits 63:0, (1, 0) in
127:64, (0, 1) in 191:128 and (1, 1) in 255:192.

A fill is 256 beats: the foreground window in beats 0 to 127, then the
background window in beats 128 to 255. Within a layer, beat n carries quads
(2m, qy) in bits 255:0 and (2m + 1, qy) in bits 511:256, where qy = n / 8
and m = n mod 8. Quad (qx, qy) is stored in bank {qy[0], qx[0]} at address
{qy[3:1], qx[3:1]}.

The block writes a fill's first beat into the banks only after the last
bank read of the previous tile. A fill's first beat moves only if
``CTRL.WARP_EN`` was 1 two cycles earlier: once a write that sets it has
been acknowledged, fills are accepted, and once a write that clears it has
been acknowledged, no fill's first beat moves. A fill that has started is
always finished, and so is its tile.

Coordinates
~~~~~~~~~~~

For output pixel (i, j) and one layer, with corners TL, TR, BL and BR::

    left  = TL * (16 - j) + BL * j
    right = TR * (16 - j) + BR * j
    u     = (left * (16 - i) + right * i + 128) >> 8      (arithmetic shift)

and v the same way. The results lie between the corners, so they fit in 16
signed bits.

Window and footprint
~~~~~~~~~~~~~~~~~~~~

Each coordinate is first clamped to [0, 1983], that is from texel 0 to
30 + 63/64, and ``STATUS.EDGE`` is set when any coordinate of a tile lies
outside [0, 1983]. A pixel then has integer part ``x = u >> 6`` (0 to 30) and fraction
``fx = u & 63``, and likewise y and fy.

The pair's window, per layer, is the quad-aligned 4 x 4 texel block with
origin::

    ox = min(min(x0, x1) & ~1, 28)        oy = min(min(y0, y1) & ~1, 28)

and each pixel's offset in it is ``dx = x - ox`` and ``dy = y - oy``. An
offset above 2 (a minifying mesh) is clamped to 2, keeping the fraction, and
sets ``STATUS.MINIFY``. The pixel's four texels are then window texels
T00 = (dx, dy), T10 = (dx + 1, dy), T01 = (dx, dy + 1) and
T11 = (dx + 1, dy + 1).

Presence, age and filter
~~~~~~~~~~~~~~~~~~~~~~~~

The nearest texel N is T00, T10, T01 or T11, chosen by ``fx >= 32`` and
``fy >= 32``. The pixel's present flag and age are N's. Before filtering,
each of the four texels whose present bit is 0 is replaced by N, so that an
absent texel never darkens an edge. The filter on each of R, G, B (10 bits)
and depth (16 bits) is::

    top    = (T00 * (64 - fx) + T10 * fx + 32) >> 6
    bottom = (T01 * (64 - fx) + T11 * fx + 32) >> 6
    value  = (top * (64 - fy) + bottom * fy + 32) >> 6

Both layers use the same rule: a background texel whose present bit is 0
is replaced by N like a foreground one.

Composite
~~~~~~~~~

For each pixel, with F the foreground layer's result and B the background's:

1. If F is present and F.depth <= B.depth, the pixel is F's RGB.
2. Otherwise, if B.age > ``AGE_LIMIT``, the pixel is ``FILL_COLOR``.
3. Otherwise the pixel is B's RGB.

The composite uses the foreground's present flag and depth and the
background's age, depth and RGB. The background pixel is shown whatever its
present flag, and the foreground's age is not used.

``pix_data`` carries the pair's left pixel in bits 29:0 and the right one in
59:30. Every pair of a tile uses the ``AGE_LIMIT`` and ``FILL_COLOR``
sampled when the tile's first pair issues, including pairs still in the
pipeline when the registers are written, so a write applies from the next
tile.

Handoff and throughput
~~~~~~~~~~~~~~~~~~~~~~

The eight banks are single-port, and fill and warp share them with no spare
cycle. For each tile the banks see 256 fill writes and then 128 read cycles
(one per pair, both layers at once), cycle by cycle as follows.

1. Let A be the ``clk`` edge at which a tile's last fill beat moves. The
   beat is written at A+2, the tile's first pair issues at A+2, and the
   banks sample the tile's first window read at A+3. This holds when the
   tile's mesh record finished loading at least seven cycles before A.
2. Reads then follow one a cycle while output slots are free (see
   Latency), so with ``pix_ready`` at 1 the last read is at A+130.
3. Let L be the edge at which the banks sample the tile's last read.
   ``fill_ready`` for the next fill rises once that read is next to issue,
   so the next fill's first beat can move at L-1 and is written at L+1.
   If back-pressure delays the last read, a first beat that has already
   moved waits in the fill input register with ``fill_ready`` at 0, and is
   written the edge after the actual last read.

No bank is therefore read before its last write, and with two lanes no
bank cycle is idle when the beats are there to write. With every valid and
``pix_ready`` held at 1, an output tile leaves every 384 cycles.

The figures above are for two lanes (``LANES`` = 2, the default). With
``LANES`` = 1 a pair's layers are read on consecutive cycles and a pair
issues at most every second cycle while slots are free. The first pair is
on ``pix_data`` after A+11 (8 cycles from its foreground read), the next
fill's first beat can move at A+256 and is written after the last read, and
an output tile leaves every 512 cycles.

Latency
~~~~~~~

A pair reaches ``pix_data`` at most 9 cycles after its window read when
``pix_ready`` is 1 at every edge after the window read until the pair
reaches ``pix_data``, whatever ``pix_ready`` did before. The window read is
the ``clk`` edge at which the banks sample the pair's address. With
``pix_ready`` held at 1 a pair is at the port 7 cycles after its window
read, so the first pair of a tile is on ``pix_data`` after edge A+10. The
bound is reached after a short dip: when ``pix_ready`` falls for two edges
after a steady stretch, the pair read at the second low edge takes 9
cycles, with nine pairs ahead of it in the full output queue.

A pair issues only against a slot reserved in the output queue. The queue
has 10 slots (the output register and nine entries), which is the credit
loop: issue to read 1 cycle, read to port 7, port to transfer 1, and the
registered transfer back to the next issue 1. Fewer slots would cap the
rate below one pair a cycle, and more would let the queue settle after a
long stall with pairs waiting ahead of every read, past the 9-cycle bound.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it
   sees ``reg_ack`` at 0.

``reg_we``, ``reg_addr`` and ``reg_wdata`` must hold from step 1 until
``reg_ack`` rises. A host that is reset with the register port may lower
``reg_req`` during the reset without waiting for ``reg_ack``, and change
its other fields with it. The access is then performed as requested or not
at all. ``reg_rdata`` holds from step 2 until ``reg_ack`` falls,
and is 0 for a write.
An access takes about eight ``reg_clk`` cycles, because the request and its
completion each cross between the clocks through a two-flop synchronizer.

Registers
~~~~~~~~~

``reg_addr`` is a word address. An address that is not listed reads 0, and
a write to it is acknowledged and has no effect. Writes to read-only fields
have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x544C5201
     - block identifier and revision
   * - 0x01
     - ``CTRL``
     - 0 ``DECOMP_EN``, 1 ``WARP_EN``
     - RW
     - 0
     - a pass starts a new tile only while its enable is 1
   * - 0x02
     - ``BLEND``
     - 2:0 ``K``
     - RW
     - 2
     - blend shift k
   * - 0x03
     - ``DEPTH_RANGE``
     - 15:0 ``BASE``, 19:16 ``SHIFT``
     - RW
     - 0, 12
     - histogram depth range
   * - 0x04
     - ``AGE_LIMIT``
     - 7:0
     - RW
     - 32
     - background older than this is shown as ``FILL_COLOR``
   * - 0x05
     - ``FILL_COLOR``
     - 29:0
     - RW
     - 0
     - RGB of a stale background pixel
   * - 0x06
     - ``STATUS``
     - 0 ``EDGE``, 1 ``MINIFY``
     - RW1C
     - 0
     - sticky warp clamps, cleared by writing 1, set at the window read of
       the pair concerned (its background read with one lane)
   * - 0x07
     - ``DECOMP_TILES``
     - 31:0
     - RO
     - 0
     - layers tiles whose last beat has left, wrapping
   * - 0x08
     - ``WARP_TILES``
     - 31:0
     - RO
     - 0
     - output tiles whose last pair has left, wrapping

Bits not listed read 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A ``STATUS`` bit that the warp sets in the cycle in which a write clears
  it stays 1: the set wins.
- A read of ``DECOMP_TILES``, ``WARP_TILES`` or ``STATUS`` returns the value
  in the ``clk`` cycle at which the core performs the read. Whether a tile
  that ends near that cycle is counted is free, and the next read counts it.
- A write to ``BLEND`` or ``DEPTH_RANGE`` near a tile's first camera beat
  applies as given under Tile configuration. The same holds for
  ``AGE_LIMIT`` and ``FILL_COLOR`` and a tile's first pair: a write whose
  ``reg_ack`` rose before the first pair issued applies to the tile.
- A write that clears ``CTRL.DECOMP_EN`` or ``CTRL.WARP_EN`` stops the pass
  after the tile in progress. A tile whose first beat moves in the same cycle
  as the write is finished.

Resets
------

Each clock domain has its own reset, asserted and released synchronously to
its clock inside the block (each through a two-flop synchronizer). A reset
must be held low for at least 40 ns, with both clocks running. That covers
the synchronizer, the synchronous clear of every pipeline, queue and
handshake, and three ``reg_clk`` cycles in which the register port learns of
a core reset.

``rst_n`` alone
~~~~~~~~~~~~~~~

- By the third ``clk`` edge after ``rst_n`` falls (the second if it falls
  before the first edge's setup time), every ``clk`` valid and ready output
  is 0, and it stays 0 until the reset has ended and its synchronizer has
  released it. No beat moves on a core stream in that time. Beats that had
  moved earlier and not yet left are lost, as are the tiles in progress.
  A source may lower valid while ``rst_n`` is low. Its first beat after the
  reset starts a tile, a record or a fill.
- Every register returns to its reset value.
- An access in progress is not replayed. The register port completes it
  after both resets have ended: ``reg_ack`` rises, and ``reg_rdata`` is the
  value read if the read's completion reached the register port before the
  reset did, and 0 otherwise. A read completed within three ``reg_clk``
  cycles before ``rst_n`` falls may return either. A write may or may not
  have been performed before the reset, and is lost either way, since the
  reset clears every register.
- ``reg_ack`` is 0 from four ``reg_clk`` cycles after ``rst_n`` falls until
  two ``reg_clk`` cycles after ``rst_n`` rises. An access whose
  ``reg_ack`` was already 1 sees it fall and rise again while ``reg_req``
  stays 1.
- An access whose ``reg_req`` rises three or more ``reg_clk`` cycles after
  ``rst_n`` falls waits until the reset has ended and is then performed
  once. One that starts earlier is either performed once after the reset or
  finished unperformed as an access in progress.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

- ``reg_ack`` is 0 by the third ``reg_clk`` edge after ``reg_rst_n`` falls
  (the second if it falls before the first edge's setup time), and
  ``reg_req`` is ignored until the reset has ended.
- An access in progress is performed at most once. Whether it is performed
  is free. If ``reg_req`` is still 1 when the reset has ended, ``reg_ack``
  rises for it once the core is out of reset, with ``reg_rdata`` either the
  value read or 0, and the access is not sent again.
- An access whose ``reg_req`` rises two or more ``reg_clk`` cycles after
  ``reg_rst_n`` falls waits until the reset has ended and is then performed
  once.
- The core streams and registers are not affected.

Both resets
~~~~~~~~~~~

Both sides clear. Once both resets have ended, an access started in the
first ``reg_clk`` cycle after ``reg_rst_n`` is released is performed once,
as soon as the core is out of reset.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift both
are 1, both clocks run at 10 ns, every clock gate is open, and ``rst_n`` and
``reg_rst_n`` drive the resets directly, bypassing their synchronizers.

``scan_mode`` alone selects the bypass. With ``scan_mode`` at 1 and
``scan_en`` at 0 (scan capture), a low ``rst_n`` or ``reg_rst_n`` resets its
domain at the next edge of its clock, and the port gates of that domain
follow the pin with no synchronizer delay.

Each of the 16 scan chains runs from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``reg_clk`` flops.
Every flop is scanned except the two flops of each reset synchronizer. The
scan flop has only an inverted output, so each link of a chain inverts.
Outside scan shift, ``scan_out[k]`` shows the last flop of chain ``k`` and
has no functional meaning; the RTL, before the chains are stitched, ties it
low.
