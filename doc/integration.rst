Integration notes
=================

Tapiolite-LRP is delivered as one hard macro, ``tapiolite``, and the SoC
places two of them, one per camera and eye. This page lists what the
integrator must provide around each instance. Ports, formats and timing at
the pins are given in :doc:`interface`.

Clocks and resets
-----------------

- ``clk`` runs at 889 ps and ``reg_clk`` at 10 ns. The two are asynchronous,
  and the block crosses between them itself, so no relation between them
  needs to be held at the SoC level.
- ``rst_n`` and ``reg_rst_n`` may be asserted and released at any time with
  respect to their clocks. Each must be held low for at least 40 ns with
  both clocks running, because assertion is synchronized too.
- In scan shift both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are
  1, and the reset pins drive the resets directly. The 16 chains run from
  ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and hold
  656 or 657 flops each, and chain 15 shifts on ``reg_clk`` and holds 79.
  Each link inverts, so a chain of odd length inverts its data.

Streams
-------

- The memory-side streams (camera, old background, layers and window fill)
  are budgeted at 445 ps outside the block, the mesh and pixel streams at
  355 ps. Every input is registered at its pin, and every output comes from
  a flop through one reset gate, except ``layer_ready`` and ``pix_ready``,
  which reach the output registers' select directly.
- The DMA agent must send the old background beats of a tile without
  waiting for the layers beats of that tile (see Decomposition in
  :doc:`interface`).
- Each output tile needs its mesh record and its window fill. The record
  should finish loading at least seven cycles before the fill's last beat,
  or the tile's first pair waits for it. The next record may load while the
  current tile is warped.

Register port
-------------

The host drives the four-phase handshake on ``reg_clk`` and must keep
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack`` rises.
After power-up both passes are disabled (``CTRL`` is 0), so software sets
``BLEND``, ``DEPTH_RANGE``, ``AGE_LIMIT`` and ``FILL_COLOR`` and then
enables the passes.

Physical
--------

- The outline is 264.6 x 176.4 um (46,675 um2), fixed at RTL freeze.
- Signals use M1 to M7. The supply straps on M8 and M9 are the block's
  power pins, and the SoC grid connects to them from above.
- Memory-side pins are on the north edge, mesh and pixel pins on the south
  edge, and the register port, clocks, resets and scan on the east edge.
- Timing figures that involve the SRAMs rest on their typical-only views,
  derated by 10%, and are estimates.
