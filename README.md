# Tapiolite-LRP

Tapiolite-LRP is the layered-depth passthrough reprojector of a
mixed-reality headset SoC, hardened as one ASAP7 macro at 889 ps
(1.125 GHz) at the SS corner. Decomposition splits each 16 x 16 camera tile
into a foreground and a background layer by a two-means split of its depth
histogram, and blends the background into the old one. Warp resamples both
layers of a 32 x 32 texel source window through a per-tile mesh, filters
them bilinearly and composites them into output pixels. Ten SRAM macros
hold the tile buffers and the window banks.

![Routed design](doc/images/routed.png)

The picture is the routed design of run flow-9 on the 264.6 x 176.4 um
outline (made by `flow/route_image.py` from its final DEF): standard cells
without filler in blue, the ten SRAMs in grey, pins in red, and the signal
wiring of M5 (red), M6 (green) and M7 (violet). The eight window banks
stand in four columns on the south edge around their lane channels, and
the two tile buffers sit in the north-west corner under the camera and
layer pins.

## Status

The RTL is frozen; the one change since the freeze (commit 78c0346: the
reset synchronizer's first stage feeds one flop) answers sign-off's
crossing check on flow-7. The outline is fixed at 264.6 x 176.4 um
(46,675 um2). The design is not signed off.

`make signoff` has not yet run end to end from a clean checkout. The full
sign-off command ran on run flow-8 (scripts and RTL of commit 78c0346,
routed database without ECO repair) to the verdict SIGNOFF FAIL: 22 checks
passed, and routing, ir, drc, slack, clocks, electrical and record failed;
each miss stands in [signoff/pending](signoff/pending) with its figure.
Run flow-9 (clock gates balanced for port skew, commit 426cbf7; ECO stage
of commit 849ab87, routed database without ECO repair) ran the full
sign-off command to SIGNOFF FAIL: 22 passed, and rtl, ir, drc, slack,
clocks and electrical failed; its figures are recorded in
runs/signoff.csv. Its setup (-52.4 ps, 113 endpoints) is better than
flow-8's, but its `rtl` check fails (296 of 10,000 registers' next states
differ from the RTL, all in `u_warp.u_address.fraction`), which flow-8 does
not show, so the gate balancing is suspect until that is explained.
Figures below name their
run; the commit of this README's figures is the one that adds
runs/flow_9.rst.

The block is one flat level, so the timing that `signoff` reports is the
block's flat timing; there is no separate flat-timing script.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | sign-off setup WNS -72.5 ps (291 endpoints); flow-9 final stage -52.4 ps | flow-8, flow-9 |
| hold, FF | 0 ps | sign-off -23.6 ps (813 endpoints, mostly scan-in pins); in shift -74.6 ps at SS on the reset synchronizer's first stage | flow-8 |
| port skew | 44.45 ps | 95.8 ps at SS, 163 of 917 port registers over; flow-9's clock stage: 9 of 905 over (placement parasitics) | flow-8, flow-9 |
| clock-pin slew, TT | 60 ps | 95.7 ps, 16 of 9,931 pins over | flow-8 |
| register clock | 10 ns, asynchronous | crossings pass (6 of 6) | flow-8 |
| modes | `func`, `shift` | both judged; sdc, constrained and exceptions pass | flow-8 |
| full scan | 16 chains | 16 chains of 656 or 657 flops on clk and 79 on reg_clk; the reset synchronizers' four flops left out; shift simulation not run on a routed netlist this session | floorplan check, flow-8 |
| outline | 1.5:1 at 56% | 264.6 x 176.4 um, 54.7% after routing repair | flow-8 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` |
| routing layers | M1 to M7, supply M8 and M9 | 0 router markers, 671,159 um of wire (flow-7: 1,087,322); sign-off's routing check not judged (its tile ran out of memory) | flow-8 |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC 106 M6.W.2 markers where macro and core M6 straps meet | flow-8 |
| static IR drop | 3% per rail | 7.99% VDD, 4.33% VSS | flow-8 |
| SLVT share | 25% of cells at most | 1.0% after routing repair | flow-8 |
| idle and decomposition power | 15% and 40% of full load | not measured on a routed netlist; full-load standard-cell and macro power 73.7 mW in sign-off's workload run | flow-8 |
| flops behind clock gates | 90% at least | 99.7% at synthesis | `make check-clock-gating` |
| window read to pixel | 9 cycles at most | 7 cycles at full rate, 8 at most with stalls | `make check-latency` |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 75,974 after routing repair | flow-8 |

Sign-off's source checks pass on this RTL: the testbench's twelve runs
(16 of 16 items), coverage (100% of lines and branches) and mutants, with
the same three survivors as before: two lost resets (the output queue's
`tile_done` and the fill writer's input valid) whose flops are cleared
again within two edges by flops that do reset, far inside the 40 ns
minimum reset, and a reserved texel bit of the fill pin register (bit 59),
which nothing reads. On flow-8's layout the gate-level bench (24 of 24),
equivalence, RTL match, structure and LVS pass.

The ECO stage is scripted but has not completed: its setup repair stops
with RSZ-0074 and, on flow-9, the detailed router stopped with DRT-1231;
both runs' sign-off databases are the routed, unrepaired layouts.

The own checks that `make ci` runs pass and fail on their bad cases
(floorplan and scan links, clock-gated share, four-state, latency, SLVT).
check-scan and check-power were not run on a routed netlist this session.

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
