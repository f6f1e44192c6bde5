# Tapiolite-LRP

Tapiolite-LRP is the layered-depth passthrough reprojector of a
mixed-reality headset SoC, hardened as one ASAP7 macro at 889 ps
(1.125 GHz) at the SS corner. Decomposition splits each 16 x 16 camera tile
into a foreground and a background layer by a two-means split of its depth
histogram, and blends the background into the old one. Warp resamples both
layers of a 32 x 32 texel source window through a per-tile mesh, filters
them bilinearly and composites them into output pixels. Ten SRAM macros
hold the tile buffers and the window banks.

![Placed design](doc/images/placement.png)

The picture is the placed design of run flow-7 on the final 264.6 x 176.4 um
outline: the eight window banks stand in four columns on the south edge,
each pair of columns around its lane channel, and the two tile buffers sit
in the north-west corner under the camera and layer pins.

## Status

The RTL is frozen at commit 1eb94c4, and the outline is fixed at
264.6 x 176.4 um. Later RTL changes need a reason from a report, a review
or a failing test. The design is not signed off. The full flow now runs through detailed routing
and filler, with scan, clock trees and the SRAMs' early clock branch, but
the routed database (flow-7) has not passed through the ECO round to GDS
yet, and `make signoff`
has not run to a verdict. Figures below come from the RTL of commit
1eb94c4 and the runs named; the source checks from commit 646a2b9's
testbench on that RTL.

The block is one flat level, so the timing that `signoff` reports is the
block's flat timing; there is no separate flat-timing script.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | after the clock tree WNS -36.1 ps, TNS -144.1 ps (six fill pin gate enables); on global-route parasitics WNS -399.5 ps | flow-7 |
| hold, FF | 0 ps | -8.9 ps after the tree; -175.4 ps on global-route parasitics | flow-7 |
| register clock | 10 ns, asynchronous | constrained; crossings listed for sign-off and bounded with set_max_delay | `make early` |
| modes | `func`, `shift` | both SDCs pass sign-off's early checks | `make early-ci` |
| full scan | 16 chains | 16 chains, 9,927 of 9,933 flops (the six reset synchronizer flops left out); the shift simulation passed on the placed netlist of the RTL of commit 73e871e (9,941 bits), not yet on a routed one | `make check-scan` |
| port budgets | 445, 355 ps and 4.5 ns | in the SDCs; only the fill pin gate enables miss after the tree | flow-7 |
| outline | 1.5:1 at 56% | 264.6 x 176.4 um, 54.3% after the tree | flow-7 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` |
| routing layers | M1 to M7, supply M8 and M9 | routed on M2 to M7 with 4 router markers, 1,087,322 um of wire | flow-7 |
| static IR drop | 3% per rail | not run | |
| SLVT share | 25% of cells at most | 0.5% after the tree | flow-7 |
| idle and decomposition power | 15% and 40% of full load | not measured on a routed netlist; a development run on an earlier synthesized netlist without parasitics gave 0.6% and 27.9% | `make check-power` |
| flops behind clock gates | 90% at least | 99.8% at synthesis | `make check-clock-gating` |
| window read to pixel | 9 cycles at most | 7 cycles at full rate, 8 at most with stalls | `make check-latency` |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 62,855 at synthesis, 73,210 after the tree | `make synth`, flow-7 |

Sign-off's source checks pass on this RTL: the testbench's twelve runs
(16 of 16 items), coverage (100% of lines and branches) and mutants (29 of
30 overall and 19 of 20 in control logic, against bars of 85% and 70%).
Three mutants survive. Two are lost resets (the output queue's
`tile_done` and the fill writer's input valid) whose flops are cleared
again within two edges by flops that do reset, far inside the 40 ns
minimum reset, so no reset of the specified length shows them. The third
sticks a reserved texel bit of the fill pin register (bit 59), which
nothing reads.

The own checks pass where they can run: four-state simulation with no
control output unknown after reset (`check-x`), window-to-pixel latency
(`check-latency`), clock-gated flop share, and the floorplan and scan
chain check on the globally placed database; each fails on its bad case.

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tapiolite` |
| `sim/` | behavioural models of the two SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model of both passes |
| `tb/` | self-checking top-level testbench, and the benches of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage, from synthesis to GDS |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the flow runs |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and
the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off. The ASAP7 platform files are read where
they are installed (`$FLOW_HOME/platforms/asap7`), and the GDS merge uses
the flow's `util/def2stream.py` there.

## Commands

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/tapiolite.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its constraint, macro, supply,
floorplan and scan-chain checks and their bad cases, the clock-gating,
four-state, latency and SLVT checks with their bad cases, and
`signoff run --early` on the globally placed database.

| command | result |
|---|---|
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes, and the own checks |
| `make final` | routed database, DEF, SPEF and GDS in `build/flow/` |
| `make place`, `make clock`, `make route`, `make eco` | the flow up to that stage |
| `make bench`, `make mutants` | the testbench's twelve runs and the mutation check, through `signoff` |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains |
| `make check-clock-gating` | share of flops behind a clock gate |
| `make check-x` | four-state Icarus run: no control output unknown after reset |
| `make check-latency` | window read to pixel port on the full-rate, stall and handoff runs |
| `make check-slvt` | SLVT share of the cells of the final database |
| `make check-scan` | shift through every chain of the final netlist |
| `make check-power` | standard-cell power of the full-load, decomposition and idle runs |

Each own check has a `-case` target that feeds it its bad input from
`tests/cases/` and passes only if the check fails on it.
