flow-14: a gate copy for the beat counter, and the port-group guard (stopped in detailed routing)
====================================================================================================

flow-14 is ``make final`` in a fresh clone at commit 265ee37, with
``FLOW_THREADS=8 ROUTE_THREADS=12``, from flow-13's placement (synthesis to
placement are unchanged, so their stamps held and the run began at the
clock stage). The ECO fix of commit 5c656fd was to be pulled in before the
ECO stage. The run was stopped in detailed routing, in favour of flow-15,
whose global routing stage ended better on the same placement (below).
Figures are from the stages' own reports.

What changed against flow-13:

* Clock stage: the flops behind a port gate that capture no input port get
  a copy of the gate on a net of their own. Three gates were cut so: fill
  pin gate 0 (its 16 beat-counter flops), the classify control gate and the
  mesh control gate.
* Clock stage and balancing on the global routes: a port-group round after
  which more port flops lie beyond 44.45 ps of the mean than before it is
  taken back whole, and the rounds stop.

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - clock stage
     - flow-13 (858c808)
     - flow-14 (265ee37)
   * - setup WNS at SS (ps)
     - -4.4
     - -35.8
   * - setup TNS at SS (ps)
     - -7.3
     - -238.4
   * - hold WNS at FF (ps)
     - +6.7
     - +17.6
   * - port flops beyond 44.45 ps after the port groups' rounds
     - 207
     - 33 (the round within 80 um taken back: it made 38)
   * - cells
     - 72,636
     - 73,792

The guard kept the port flops' spread (33 beyond instead of 207), but the
setup misses at the end of the stage are the fill pin gate enables again,
worst ``g_pin[0]`` at -35.8 ps: the round that the guard took back had
moved pin groups later, towards their 15 ps aim, and without it the gate
of ``g_pin[0]`` stayed two delay buffers below an early leaf, with its
clock pin at 384.7 ps (early) on this estimate.

Global routes
-------------

On the first global routes 62 port flops lay beyond 44.45 ps of the mean of
587.7 ps (worst +103.8 ps; flow-13: 168, +92.0 ps). The inner gates'
rounds took that to 121, and the port groups' first round back to 36
(worst +97.1 ps; flow-13 ended at 9).

.. list-table::
   :header-rows: 1

   * - stage
     - flow-13 setup WNS / hold WNS (ps)
     - flow-14 setup WNS / hold WNS (ps)
   * - first global routes, before balancing
     - -90.3 / -37.7
     - -94.6 / -83.2
   * - after balancing
     - -113.8 / -37.9
     - -148.2 / -66.4
   * - global routing stage, first route
     - -115.1 / -54.8
     - -172.4 / -53.0
   * - global routing stage, after repair
     - -92.1 / +1.8
     - -35.3 / -24.9

After repair the worst setup endpoints are a camera pin register of ingest
(``pin_texel[35]``, -35.3 ps) and the enables of fill pin gates 3, 4, 0 and
2 (-26.4 to -15.6 ps); setup TNS -231.4 ps against flow-13's -891.1 ps. Hold
misses by up to 24.9 ps at FF on the data pins of ``u_fg_bank_1`` from
``fg_wdata``: the clock branches of ``u_fg_bank_0`` and ``u_fg_bank_1`` were
measured 12.2 and 7.8 ps after the flops' mean at the clock stage, not ahead
of it. The repair inserted 2,068 hold buffers (flow-13: 1,558); 77,825
cells.

Why the run was stopped
-----------------------

flow-15 (commit 8434140) cuts every port gate's flops into runs of at most
16 and ran the clock stage and global routing beside flow-14 on the same
placement: -15.2 ps setup and -5.2 ps hold after the global routing repair,
with 1,014 hold buffers. Only one detailed route fits in memory at a time
(about 33 GB each), so flow-14 was stopped in detailed routing and flow-15
went on. flow-15 carries both of flow-14's changes, so the gate copy and
the guard are judged there.
