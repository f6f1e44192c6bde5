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

The picture is the placed design of run flow-4 (240 x 160 um provisional
outline): the eight window banks stand in four columns on the south edge,
each pair of columns around its lane channel, and the two tile buffers sit
in the north-west corner under the camera and layer pins.

## Status

The full-size RTL passes its testbench, and placed timing at SS is within
5% of the period. The design is not signed off: the clock tree, scan,
routing and the sign-off run are not built yet. Figures below come from
the RTL of commit 04328c5, which has not changed since, and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | WNS -5.3 ps, TNS -5.7 ps after placement, ideal clocks | flow-4 |
| hold, FF | 0 ps | -8.4 ps with ideal clocks (information only) | flow-4 |
| register clock | 10 ns, asynchronous | constrained; crossings bounded with set_max_delay | `make early` |
| modes | `func`, `shift` | both SDCs pass sign-off's early checks | `make early` |
| full scan | 16 chains | not inserted yet | |
| port budgets | 445, 355 ps and 4.5 ns | in the SDCs, held by sign-off's early checks | `make early` |
| outline | 1.5:1 at 56% | provisional 240 x 160 um at 62.6% | flow-4 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` |
| routing layers | M1 to M7, supply M8 and M9 | set in the flow; not routed yet | |
| static IR drop | 3% per rail | not run | |
| SLVT share | 25% of cells at most | 0.1% after placement | flow-4 |
| idle and decomposition power | 15% and 40% of full load | not run | |
| flops behind clock gates | 90% at least | 99.8% (9,702 of 9,725) at synthesis | `make check-clock-gating` |
| window read to pixel | 9 cycles at most | 7 cycles by the stage plan; first pair 11 cycles after the last fill beat, no extra cycle after a long stall | testbench `handoff` |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 68,660 at synthesis (`LANES` = 2) | `make synth` |

Sign-off's source checks pass at commit 345f7ed: lock, design, the
testbench's twelve runs (16 of 16 items), coverage (100% of lines, 99.6% of
branches; the one branch left is the scan bypass of the core reset
synchronizer), and mutants (28 of 30 caught overall, 18 of 20 in control
logic, against bars of 85% and 70%). Four mutants survive: two lost resets
(the output queue's tile counter and the fill writer's input valid), which
no run from the bench's start states exposes, and two in the two-means
divider and the cumulative histogram, which need tiles whose split lands
exactly on those terms. Each still needs a better test.
Open items stand in [signoff/pending](signoff/pending) with their figures.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tapiolite` |
| `sim/` | behavioural models of the two SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model of both passes |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the flow runs |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

Yosys with read_slang, OpenROAD, Verilator 5, KLayout and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs the design off. The ASAP7 platform files are read where they are
installed (`$FLOW_HOME/platforms/asap7`).

## Commands

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/tapiolite.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its constraint, macro, supply and
floorplan checks, and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make bench` | the testbench's eleven runs on the RTL, through `signoff` |
| `make synth` | `build/flow/1_synth.v` |
| `make place` | placed database `build/flow/place.odb`, reports and picture |
| `make check-floorplan` | floorplan and layer plan of the placed design |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make check-clock-gating` | share of flops behind a clock gate in the synthesized netlist |
