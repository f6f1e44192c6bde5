Runs
====

Each row is one run of the flow on the full RTL, at the SS corner (0.63 V,
100 C) for setup and the FF corner for hold, with func.sdc. Up to flow-4
clocks are ideal and parasitics come from placement; later rows give the
last stage reached, with the parasitics of that stage. Hold is for
information until the clock tree is built.
Area is standard-cell area including taps; the ten macros add 13,853 um2. DRC
is not run before detailed routing. Figures that involve the SRAMs rest on
their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - flow-1
     - global placement (placement failed)
     - -92.4
     - -1,649.3
     - -15.3
     - not run
     - not run
     - not recorded
     - :doc:`flow_1`
   * - flow-2
     - placement
     - -5.3
     - -5.7
     - -8.4
     - 0
     - not run
     - not recorded
     - :doc:`flow_2`
   * - flow-3
     - placement
     - -5.3
     - -5.7
     - -8.4
     - 0
     - not run
     - 9,294.6
     - :doc:`flow_3`
   * - flow-4
     - placement
     - -5.3
     - -5.7
     - -8.4
     - 0
     - not run
     - 9,295.8
     - :doc:`flow_4`
   * - flow-5
     - clock tree (global routing stopped)
     - -190.1
     - -6,862.4
     - -1.5
     - not finished
     - not run
     - 11,113
     - :doc:`flow_5`
   * - flow-6
     - global routing (repair stopped)
     - -37.0
     - -152.2
     - -8.9
     - 0
     - not run
     - 10,674
     - :doc:`flow_6`
   * - flow-7
     - detailed routing and filler (timing from global-route parasitics)
     - -399.5
     - -59,079.7
     - -175.4
     - 0
     - 4 router markers
     - 10,663
     - :doc:`flow_7`
   * - flow-8
     - GDS and sign-off (routed database, ECO stopped; sign-off timing)
     - -72.5
     - -5,554
     - -23.6
     - 0
     - 106 (M6.W.2)
     - 10,821
     - :doc:`flow_8`
   * - flow-9
     - GDS (routed database, ECO stopped; final-stage timing)
     - -52.4
     - -1,351.8
     - -29.6
     - 0
     - not judged
     - 10,835
     - :doc:`flow_9`
   * - flow-10
     - GDS (make signoff from a clean checkout; ECO repaired, routed again in full)
     - -53.2
     - -3,035
     - -28.5
     - 0
     - 355 (M6.W.2)
     - 11,126
     - :doc:`flow_10`
   * - flow-11
     - GDS (make final; the stages' own figures, no sign-off)
     - -35.2
     - -119.4
     - -6.8
     - 0
     - not run
     - 11,137 (after the tree)
     - :doc:`flow_11`
   * - flow-12
     - GDS (make signoff at 2657e08; scan chains by clock net, balancing on global routes)
     - -38.4
     - -193.2
     - -0.8 (SS), -0.2 (FF)
     - 0
     - 0 judged markers
     - 10,773
     - :doc:`flow_12`
   * - flow-13
     - sign-off (make final at 858c808, make signoff at 8a0762e: SIGNOFF FAIL, 22 passed; two ECO nets unrouted; port gates drive their flops, constraints after parasitics, top VDD strap)
     - -50.7
     - -111.4
     - -10.3 (FF)
     - 0
     - 0 judged; 2 open nets
     - 10,718
     - :doc:`flow_13`
   * - flow-14
     - global routing (make final at 265ee37, stopped in detailed routing for flow-15; a gate copy for the beat counter, port-group guard)
     - -35.3
     - -231.4
     - -24.9 (FF)
     - 0
     - not run
     - 11,028
     - :doc:`flow_14`
   * - flow-15
     - sign-off (make final at 8434140, make signoff at ece6008: SIGNOFF FAIL, 24 passed, failed only on three stale pending rows, open slack and clocks; port gates cut into runs of 16, port-group guard, ECO wiring check)
     - -14.9
     - -95.1
     - -8.4 (FF)
     - 0
     - 0 judged markers
     - 10,767
     - :doc:`flow_15`
   * - flow-16
     - sign-off (flow-15's ECO database, then the trim and Vt stages of d7a5c7a; make signoff on the files of 71ab6db: SIGNOFF PASS, 29 passed)
     - +8.3
     - 0
     - +2.3 (FF)
     - 0
     - 0 judged markers
     - 10,772
     - :doc:`flow_16`
   * - flow-17
     - sign-off (make signoff in a clean clone of 71ab6db, every stage from synthesis in one run: SIGNOFF PASS, 29 passed, figures equal to flow-16's)
     - +8.3
     - 0
     - +2.3 (FF)
     - 0
     - 0 judged markers
     - 10,772
     - :doc:`flow_17`
   * - flow-18
     - sign-off (register port field sampling, laid out again from synthesis: SIGNOFF FAIL, 26 passed, slack, clocks and electrical failed)
     - -8.3
     - -18.0
     - +5.4 (FF)
     - 0
     - 0 judged markers
     - 10,926
     - :doc:`flow_18`
   * - flow-19
     - sign-off (flow-18's databases through the flavour stage, then the fix stage of 218b711: SIGNOFF FAIL, 26 passed, clocks open on clock-pin slew, slack and electrical failed only on their stale pending rows)
     - +3.0
     - 0
     - +4.4 (FF)
     - 0
     - 0 judged markers
     - 10,931
     - :doc:`flow_19`
   * - flow-20
     - sign-off (flow-18's databases through the flavour stage, then the fix stage of 73217d5 with clock edge buffers: SIGNOFF PASS, 29 passed)
     - +0.7
     - 0
     - +6.5 (FF)
     - 0
     - 0 judged markers
     - 10,931
     - :doc:`flow_20`
   * - flow-21
     - sign-off (one ``make signoff`` from a clean checkout of fe88314, flow-20's RTL and flow: SIGNOFF FAIL, 27 passed; clocks failed on port skew 56.7 ps, rebuilt on flow-20's committed timing models, since detailed routing came out otherwise)
     - +6.3
     - 0
     - +2.7 (FF)
     - 0
     - 0 judged markers
     - 10,935
     - :doc:`flow_21`
