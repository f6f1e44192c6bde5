flow-9: clock gates balanced for port skew
==========================================

flow-9 starts from flow-8's placed database (the same scripts up to
placement) and rebuilds the clock tree with the gate balancing of commit
426cbf7, then routes. Its ECO and sign-off use the scripts of commit
849ab87.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - clock tree and repair
     - -28.1
     - -113.3
     - -3.1
     - 72,988
   * - global routing, before repair (its parasitics)
     - -82.2
     - -7,932.7
     - -64.1
     - 72,988
   * - global routing, after repair (its parasitics)
     - -32.2
     - -968.7
     - -39.4
     - 76,174
   * - routed, extracted (the final stage's report)
     - -52.4
     - -1,351.8
     - -29.6
     - 76,174

At the clock stage 905 port flops on ``clk`` hang behind 38 gates and 8
are free-running. Measured with placement parasitics at SS, 137 of them
lay more than 44.45 ps from the flops' mean of 566.8 ps (worst 93.2 ps);
after the gates were hung on nearer-timed tree buffers (14 moves, 11 kept)
9 did. A first version that also moved free-running port flops hung one
of them on an upper tree level (66 ps clock slew) and left hold at -50 ps
that repair could not mend; it was dropped.

Global routing used 21.6% of the resources with no overflow and added
2,835 hold buffers. Detailed routing took 43 minutes on 12 threads (peak
32.7 GB) and ended with no marker: 674,690 um of signal wire and 788,558
vias.

The ECO stage's setup repair stopped with RSZ-0074 on a two-pin net
(``u_bg_lane.fx_1[8]``); hold repair found 856 endpoints and inserted 64
buffers; the 2,944 nets that the repair and legalization touched were
routed again, and the detailed router stopped in its second iteration with
DRT-1231 (``u_mesh...corner[8]_reg/SI`` has no access point). The routed
database was therefore taken as the ECO result, as for flow-8, and the
final stage, GDS and picture (``doc/images/routed.png``) were made from
it. ``signoff run ... -D build=build/flow9 -j 10 --record`` gave SIGNOFF
FAIL (22 passed): rtl (296 registers of u_address.fraction differ from the
RTL), slack (setup -52.4 ps at SS, 113 endpoints; hold -29.6 ps at FF; shift
hold -85.8 ps on the reset synchronizer's first stage), clocks (port skew
62.1 ps at SS, 176 of 917 over; clock slew 100.9 ps at TT), electrical (66
slew pins at SS), ir (7.97% VDD, 4.38% VSS) and drc (105 M6.W.2). routing,
lvs, equiv, gatesim, crossings, power and the rest pass.
