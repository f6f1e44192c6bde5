flow-8: first run to GDS and sign-off
=====================================

flow-8 rebuilds the whole flow from synthesis with the RTL of commit
78c0346 (the reset synchronizer's first stage feeds one flop) and the
scripts of that commit: scan chains stitched band by band, clock tree
buffers moved back to their loads, SRAM clock taps only on free-running
buffers, channel widths from flow-7's measured areas, six M4 tracks
between stacked banks, and repair on global-route parasitics. The clock
gate balancing of commit 426cbf7 is not in it (that is flow-9). Its ECO
stage did not run (see below): ``eco.odb`` is the routed database, so the
sign-off figures are those of the routed, unrepaired layout.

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
     - -2.5
     - -3.5
     - -2.4
     - 52.0%
     - 9,615
     - 63,444
   * - clock tree and repair
     - -25.3
     - -83.3
     - -3.5
     - 54.2%
     - 10,603
     - 73,236
   * - global routing, before repair (its parasitics)
     - -71.8
     - -5,996.2
     - -76.9
     - 54.2%
     - 10,603
     - 73,236
   * - global routing, after repair (its parasitics)
     - -58.1
     - -2,943.0
     - -19.9
     - 54.7%
     - 10,821
     - 75,974
   * - routed, extracted (the flow's own report)
     - -72.5
     - -4,163.3
     - -30.7
     - 54.7%
     - 10,821
     - 75,974

Synthesis took 2 minutes, placement 6 and the clock tree 7. The floorplan
check passed on the globally placed database with 9,911 scan links of
2.06 um on average (longest 145.3 um, 20,413 um in all); flow-7's chains
had links of 35.8 um on average. The clock stage moved 85 tree buffers
back to their loads and left 7 more than 25 um from them; all ten SRAMs
hang on free-running buffers, 54 to 83 ps ahead of the flops' mean
arrival of 566.8 ps.

Global routing used 21.5% of the resources with no overflow (M3 the
fullest at 36.5%) and 801,911 um of wire; the hold repair added 2,391
buffers. Detailed routing took 43 minutes on 12 threads (peak 32.8 GB)
and ended with no router marker after 0 violations at its last
iteration: 671,159 um of signal wire (flow-7: 1,087,322) and 792,440
vias. 679,849 filler cells were placed.

The ECO stage stopped at its first setup repair with RSZ-0074 (the
resizer's tree from the incremental global route of a net reached 1 of its
17 pins), also after a fresh global route of every net and with placement
estimates. For this run the routed database was taken as the ECO result,
and the final stage, GDS and sign-off ran on it.

The layout picture of this run was used to write the routed picture
script ``flow/route_image.py``; flow-9's picture is the committed one.

Sign-off
--------

``signoff run signoff/tapiolite.toml -D build=build/flow8 -j 2`` ran
beside flow-9's detailed routing. Results as the run reported them:

- pass: lock, size, structure (7 of 7), design, placement, crossings (6 of
  6: the reset synchronizer fix holds), grid, lvs, equiv (6 of 6), power,
  parasitics, corners, macros, bench (16 of 16), coverage.
- slack: setup at SS -72.5 ps (291 of 22,239 endpoints, -5.554 ns in all,
  worst ``u_bg_lane.fx_1[4]`` to ``row_sum_2[5]``); hold at FF -23.6 ps
  (813 endpoints, most of them scan-in pins); in shift, hold -74.6 ps at SS
  from ``rst_n`` to ``u_rst_core.u_sync.stage_1_q_reg/D``.
- electrical: 71 pins over the 320 ps slew limit at SS (worst 421.6 ps),
  28 at TT and 27 at FF.
- ir: static drop 7.99% on VDD (55.9 mV at a flop in the top row beside
  the tile buffers, 19.7 um, 174.2 um) and 4.33% on VSS (30.3 mV at the top
  of the middle bank channel), against 3%. The VDD map in 22 um squares
  stays under 12 mV everywhere but the two squares west of x = 44 um in the
  top row (55 mV); the VSS map is 16 to 30 mV over the row of squares just
  above the banks.
- routing: not judged; its rule-check tile was killed for memory (exit
  -9) while flow-9's router held 32 GB.
- clocks: port skew 95.8 ps at SS against 44.45 ps (163 of 917 port
  registers, ``u_fill.pin_data`` flops late, mean 522.1 ps), 131 at TT and
  128 at FF; clock-pin slew 95.7 ps at TT against 60 ps (16 of 9,931 pins).
- drc: 106 markers of M6.W.2 (M6 wider than 640 nm) at a 5.4 um pitch along
  y = 76.16 um, where the macro grid's M6 straps meet the core grid's.
- also pass: rtl, gatesim (24 of 24), constrained, exceptions, sdc,
  mutants, goals. record errs: runs/signoff.csv had no row.
- Verdict: SIGNOFF FAIL (22 passed; failed routing, ir, drc, slack,
  clocks, electrical, record). Total power 73.7 mW in the workload run.
