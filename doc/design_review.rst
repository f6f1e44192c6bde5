Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan and the
requirements added the cases C1 to C4. Each row gives the failing case, its
severity, the fix, and the testbench run (``+test=NAME`` of
``tb/tapiolite_tb.sv``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered ``pix_ready`` or ``layer_ready`` tells the block of a
       transfer one cycle late, so an output stream moves only every other
       cycle (512 cycles a tile).
     - serious
     - Both readies drive the output register's hold-or-advance select and
       the queue pop directly, and are registered for everything else.
       The layers output has a queue too.
     - ``workload`` (``tile_cycles`` 384, ``decomp_tile_cycles`` 256),
       ``stress``
   * - R2
     - An eight-pair output queue holds each slot for the whole credit loop
       of about 11 cycles, so a tile takes 432 cycles.
     - serious
     - Queue of between R and R + (9 - L) slots, R the credit loop and L
       the cycles from window read to port, bypassed when empty.
     - ``workload``, ``handoff`` (latency after a long stall)
   * - R3
     - With ingest of tile N+2 waiting for classify of tile N and a
       two-means gap, decomposition takes 272 cycles a tile.
     - serious
     - Histogram copied at the tile's last pixel; read-back right after
       ingest into a FIFO as deep as the two-means latency.
     - ``workload`` (``decomp_tile_cycles``), ``decomp``
   * - R4
     - A fixed-order quad select filters from the wrong texels for three
       window origins in four.
     - serious
     - The four bank words are swapped by the origin's parity before the
       select.
     - ``window`` (every origin parity and offset)
   * - R5
     - Absent foreground texels blend into colour and depth at an edge, and
       the compositor gets no present flag or age.
     - serious
     - The nearest texel gives present and age, absent texels are replaced
       by it before the filter, and both travel to the compositor.
     - ``extremes``, ``window``
   * - R6
     - A toggle handshake replays a write after a core reset, and a held
       address after a register-side reset.
     - serious
     - Request and completion cross as four-phase levels, 0 at idle. Each
       reset clears its half and is seen by the other side through a
       synchronizer, and ``reg_ack`` stays low until both are out of reset.
     - ``reset_reg``, ``reset_core``, ``reset_both``
   * - R7
     - A port still accepts a beat in the cycle after its reset asserts.
     - serious
     - Every ready, valid and ``reg_ack`` is ANDed with the synchronized
       reset one gate after its flop.
     - ``reset_core`` (resets at random points within a cycle, every
       handshake counted)
   * - R8
     - A gate closed through reset leaves a counter at a random value.
     - serious
     - The synchronized reset is ORed into every gate enable.
     - ``reset_core``, ``reset_both`` (from a random start state), and
       sign-off's gate-level runs from random starts
   * - R9
     - Input pin registers clock through idle, so idle power is about a
       third of full load against the 15% limit.
     - serious (estimate)
     - Pin registers gated on the pin's valid and the block's registered
       ready, with the gate beside the pins.
     - power of the ``idle``, ``decomp`` and ``workload`` runs on the
       routed netlist with its parasitics (``make check-power``): idle
       7.5% and decomposition alone 31.1% of full load on flow-12 (7.3%
       and 30.5% on flow-10)
   * - R10
     - One valid flop per stage drives about 390 isolation AND inputs across
       a 94 um channel.
     - serious
     - First a valid copy per 32 operand bits, kept from merging, with the
       AND folded into the partial products. The ANDs were then removed:
       the operand registers load only on a valid, so the ANDs acted only
       during reset, saved no power on any workload, and sat on the worst
       setup path (flow-10, -53.2 ps).
     - standard-cell power of the ``workload``, ``decomp`` and ``idle``
       runs with and without the ANDs on the synthesis netlist
       (runs/isolation.rst); sign-off's timing of flow-12, where no
       register-to-register path fails at any corner (runs/flow_12.rst)
   * - R11
     - Fill and warp waiting for each other at the banks lose cycles, and an
       early issue reads the previous tile.
     - minor
     - The handoff is specified cycle by cycle in :doc:`interface`.
     - ``handoff`` (``fill_valid`` pausing on the last beats), ``workload``
   * - R12
     - A minifying mesh gives a select offset of 3 with no status.
     - minor
     - Offset clamped to 2, with the sticky ``STATUS.MINIFY`` bit.
     - ``window``
   * - R13
     - Two tile buffers side by side cannot both face the logic.
     - minor
     - TB0 mirrored, TB1 not, with the ingest and classify logic between.
     - floorplan picture and congestion map at placement (runs/)
   * - C1
     - A reset asserted asynchronously drops a port's ready or valid at a
       random point in the cycle, so the partner's flops may disagree on
       whether a beat moved.
     - serious
     - Reset assertion is synchronized too, and the port AND gates are
       driven from the synchronizer flop and timed normally. The reset's
       minimum length includes the assertion delay. Up to flow-7 the port
       gates had a second-stage flop of their own beside the reset tree's;
       sign-off's crossing check on flow-7 rejected a first stage that feeds
       two flops, and from flow-8 one second-stage flop drives both.
     - ``reset_core``, ``reset_both``, setup timing of the port paths, and
       sign-off's ``crossings`` check (flow-8)
   * - C2
     - A depth range or blend shift written during traffic takes effect in
       the middle of a tile.
     - serious
     - Depth range and k are sampled at each tile's first camera beat and
       travel with the tile; a write applies from the next tile.
     - ``stress`` (configuration written between tiles), ``registers``
   * - C3
     - A core reset while the front end captures the read data corrupts
       ``reg_rdata`` under a valid acknowledge.
     - serious
     - Read data held in a core register that has no reset and whose clock
       gate reset does not open.
     - ``reset_core``, ``reset_both`` (in each cycle of a register
       transfer)
   * - C4
     - If the output queue keeps R + 2 slots after extra pipeline stages,
       a stall leaves two pairs waiting and the latency exceeds 9 cycles.
     - serious
     - Queue limited to R + (9 - L) slots, with the latency measured after
       a long stall too.
     - ``handoff``; ``make check-latency`` with a two-cycle ``pix_ready``
       dip
