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

The picture is the routed design of run flow-15 on the 264.6 x 176.4 um
outline (made by `flow/route_image.py` from its final DEF): standard cells
without filler in blue, the ten SRAMs in grey, pins in red, and the signal
wiring of M5 (red), M6 (green) and M7 (violet). The eight window banks
stand in four columns on the south edge around their lane channels, and
the two tile buffers sit in the north-west corner under the camera and
layer pins.

## Status

**The design is not signed off.** The latest sign-off run is flow-15
([runs/flow_15.rst](runs/flow_15.rst)): `make final` at commit 8434140
(from flow-13's placement), then `make views`, the views committed (commit
ece6008, which changes nothing else of the flow's inputs), and
`make signoff SIGNOFF_RECORD=--record` in the same fresh clone at commit
ece6008. Its verdict is SIGNOFF FAIL with 24 checks passed; failed:
routing, lvs and parasitics, each only on its stale pending row (flow-13's
two unrouted ECO nets, which no longer occur); open: slack and clocks.
With those three rows removed, a run of
`--only slack,clocks,routing,lvs,parasitics` on the same database passed
routing, lvs and parasitics and left slack and clocks open under their
rows, so the design stands at SIGNOFF OPEN on flow-15's database in that
partial run; no full run with the new rows has been made. Every own check
passed on flow-15's final database. Local CI (`.ci/run` with an empty
HOME) passed on commit b4c60a7, which carries flow-15's clock stage,
views and figures; the commits after it change documents only.

flow-13 ([runs/flow_13.rst](runs/flow_13.rst)) and flow-14
([runs/flow_14.rst](runs/flow_14.rst), stopped in detailed routing) are the
runs before it: flow-13's sign-off found the fill pin gate enables at
-50.7 ps, 39 clock pins over the slew limit and two ECO nets unrouted, and
brought the VDD drop to 1.90% and the slew misses to none.

### Release 1.0

Release 1.0 is commit 2657e08 (tag `v1.0`): the RTL, constraints, flow and
views of flow-12, released with flow-12's misses listed (runs/flow_12.rst),
since closure had not reached SIGNOFF PASS. `signoff run signoff/tapiolite.toml --release`
on flow-12's database (run beside the record run, at the same commit) gave
SIGNOFF FAIL with 25 checks passed; failed: ir, drc (the stale M6.W.2
pending row alone), slack, clocks and electrical, since the release bars
allow no pending row. The hand-off views (`make views`:
GDS, LEF abstract, SS and FF Liberty, netlists, SPEF and one SDC per mode)
built from flow-12's final database at that release. The LEF and Liberty
now committed in `views/` are flow-15's (sign-off's `rebuilt` check passes
on flow-15). The
power table in the specification gives flow-12's figures
(`make power-table POWER_RUN=flow-12`: 28.05 mW of standard cells at TT
on full load, idle 7.5% and decomposition 31.1% of it; the power table has
not been remade for flow-15, whose own power check reads 27.61 mW, 7.9% and
31.9%); the integration notes ([doc/integration.rst](doc/integration.rst))
give flow-15's clock insertion delays, scan chain lengths and drop.
Sign-off's workload power is 74.25 mW on flow-12 and 73.93 mW on flow-15
(flow-10: 74.5 mW).

### Open, each in [signoff/pending](signoff/pending)

* slack: setup -14.9 ps at SS on 25 endpoints, all in the background
  lane from `fx_1` to the stage-2 registers (the stage-1 group is clocked
  late and the stage-2 group early after routing); hold -8.4 ps at FF on 4
  data pins of `u_fg_bank_1`, whose clock branch comes after the flops'
  mean. Setup passes at TT and FF; no fill pin gate enable misses.
* clocks: port skew 73.9 ps at SS (54 of 918 port registers over
  44.45 ps, 48 of them fill pin registers up to 74 ps late), 68.5 ps at TT
  and 63.1 ps at FF (35 over each). Clock-pin slew passes.

Causes and next steps are in runs/flow_15.rst: the port groups' balancing
round on the global routes was taken back whole by its guard and no later
stage makes a late group earlier; the ECO's setup repair estimates the
nets that it touches with wire-load figures, which their routing took
back (+15.0 ps estimated, -14.9 ps after routing).

### Closed since flow-10

* drc: the M8 straps are 0.576 um wide, so no M6 pad of a via stack is
  taller than 0.51 um; sign-off's DRC judges no marker on flow-12 or
  flow-13.
* ir: VDD 1.90% and VSS 1.69% on flow-13, 1.92% and 1.66% on flow-15,
  with a 0.288 um VDD strap on M8 at the core's top edge (flow-12: VDD
  3.04%).
* The fill pin gate enables from `fill_valid` (flow-12: -38.4 ps, flow-13:
  -50.7 ps): each gate enabled from a port drives its flops directly, and
  from flow-15 on in runs of at most 16 flops, each on a copy of the gate;
  none misses on flow-15.
* Clock-pin slew: 51.3 ps at TT on flow-15 (flow-13: 77.4 ps on 39 fill pin
  registers behind ICGx5 cells that drove 32 and 48 flops).
* Open nets: flow-13's two ECO delay nets without guides; the ECO stage
  now gives such nets local guides and fails on any net without wiring.
* setup on internal paths: the lane isolation ANDs are gone
  ([runs/isolation.rst](runs/isolation.rst)), every gated group is
  balanced at the clock stage and again on the first global routes, and the
  ECO routes only the nets that it touched, after putting the router's
  access points into the database (no DRT-1231 on flow-11 or flow-12).
* hold: the scan chains are regrouped by clock net before the clock stage's
  hold repair, which then inserted 7,203 hold buffers instead of 12,910
  ([runs/scan_order.rst](runs/scan_order.rst)); hold at FF went from
  -28.5 ps on 66 endpoints (flow-10) to -0.2 ps on one (flow-12); flow-13
  reads -10.3 ps on three scan-in links and flow-15 -8.4 ps on four SRAM
  data pins.
* electrical: slew misses at SS from 82 pins (flow-10) to 16 (flow-12) to
  none at any corner (flow-13, flow-15), with the ECO's slew repair at a
  15% margin.

The RTL was frozen at commit 1eb94c4. Two changes since have a written
reason: commit 78c0346 (the reset synchronizer's first stage feeds one
flop) answers sign-off's crossing check on flow-7, and commit 54fe394
removes the multipliers' isolation ANDs, which saved no power on any
workload and sat on flow-10's worst setup path
([runs/isolation.rst](runs/isolation.rst), review finding R10). The
outline is fixed at 264.6 x 176.4 um (46,675 um2), a locked goal.

The block is one flat level, so the timing that `signoff` reports is the
block's flat timing; there is no separate flat-timing script.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | setup WNS -14.9 ps (25 of 22,148 endpoints, background lane stage 1 to stage 2); +103.1 ps at TT, +143.9 ps at FF | flow-15 |
| hold | 0 ps | -8.4 ps at FF (4 data pins of `u_fg_bank_1`), +14.1 ps at SS, +11.6 ps at TT; shift mode the same | flow-15 |
| port skew | 44.45 ps | 73.9 ps at SS (54 of 918 port registers over), 68.5 ps at TT, 63.1 ps at FF | flow-15 |
| clock-pin slew, TT | 60 ps | 51.3 ps | flow-15 |
| register clock | 10 ns, asynchronous | crossings pass (6 of 6) | flow-15 |
| modes | `func`, `shift` | both judged; sdc, constrained and exceptions pass | flow-15 |
| full scan | 16 chains | 16 chains, regrouped by clock net; shift through every chain of the final netlist passes (9,877 bits); the reset synchronizers' four flops left out | flow-15 |
| outline | 1.5:1 at 56% | 264.6 x 176.4 um, 54.9% in sign-off's count | flow-15 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` on flow-15 |
| routing layers | M1 to M7, supply M8 and M9 | routing check passes: 0 opens or shorts; 701,308 um of wire, 816,803 vias | flow-15 |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC: no judged marker (98 of 486 windows drawn) | flow-15 |
| static IR drop | 3% per rail | VDD 1.92%, VSS 1.66% | flow-15 |
| SLVT share | 25% of cells at most | 2.6% | flow-15 |
| idle and decomposition power | 15% and 40% of full load | 7.9% and 31.9% (standard cells, full load 27.61 mW at TT, routed netlist with parasitics, `make check-power`); sign-off's workload power with the SRAMs 73.93 mW | flow-15 |
| flops behind clock gates | 90% at least | 99.7% | flow-15 |
| window read to pixel | 9 cycles at most | 7 cycles at full rate, 8 at most with stalls | flow-15 |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 62,265 at synthesis, 76,211 placed after the ECO (sign-off's count) | flow-15 |

Sign-off's source checks pass on this RTL: the testbench's twelve runs
(16 of 16 items), coverage (100% of lines and branches) and mutants, with
three survivors that no input within the specification exposes (see
below). On flow-15's layout the gate-level bench (24 of 24), equivalence,
RTL match, structure, LVS and routing pass.

## Surviving mutants

Sign-off's mutation check passes its bars (28 of 30 in the full draw, 19 of
20 in the control draw) with three survivors. No input sequence within the
specification can expose any of them, so they have no killing test. The
two survivors of earlier records in the two-means divider and the
cumulative histogram are now killed by the `decomp` and `stress` runs.

**The output queue's `tile_done` without its reset** (rtl/output_queue.sv,
line 130). At the first reset edge the flop can load 1, if the tile's last
pair moved at the edge before, and at the second edge it loads 0 again,
because `transfer` was cleared at the first. Its only load is the
`WARP_TILES` counter, which is also in reset at that second edge, and
reset takes priority over the increment, so the pulse is never counted.
The core reset comes from `rst_n` through the synchronizer, or directly in
scan mode, and at the specified minimum of 40 ns either path holds it for
more than 40 `clk` edges in a row. Switching `scan_mode` while `rst_n` is
low can leave at most one lone reset edge at the start, and the long reset
that follows clears the counter again. Only a reset of a single edge, far
below the minimum, shows the mutant (`WARP_TILES` then reads 1).

**The fill writer's `pin_valid` without its reset** (rtl/fill_writer.sv,
line 50). At the first reset edge the flop can take a beat that moved at
that edge, which the real design drops. By then `fill_ready_q` and
`reads_pending` are in reset, so at the second edge `pin_valid` loads 0 from
its own logic. Between the two edges the extra write reaches the bank
enables and `reads_open`, which the reset clears at the second edge, the
bank address register, which changes while chip enable is low and is
loaded again at every access, and the channel data registers, which load
at every reset edge in both designs. After any reset no pair issues until
a whole fill has been written, and a fill rewrites every address of all
eight banks. Again only a single-edge reset shows the mutant.

**Fill pin register bit 59 stuck at 1** (rtl/fill_writer.sv, line 76). Bit
59 of a fill beat lies in the reserved field (bits 63:59) of texel (0, 0) of
the beat's even quad, which the interface ignores on input. The bit is
written into banks 0 and 2 and read back, but the sampler lanes take only
bits 54:0 of each texel (sampler_lane.sv), so no output depends on it.

These arguments were checked with a scratch bench outside the repository
that holds `rst_n` low for a set number of edges on the tool's mutated
netlists: one edge shows both reset mutants, and two edges, 45 edges (the
minimum) and 45 edges with `scan_mode` dropped after the first edge show
neither.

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
| `views/` | LEF abstract and SS and FF timing models of the final database, written by `make views` |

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
four-state, latency, SLVT and shift-reset checks with their bad cases, and
`signoff run --early` on the globally placed database.

| command | result |
|---|---|
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes, and the own checks |
| `make final` | routed database, DEF, SPEF and GDS in `build/flow/` |
| `make place`, `make clock`, `make clock-balance`, `make route-global`, `make route`, `make eco` | the flow up to that stage |
| `make bench`, `make mutants` | the testbench's twelve runs and the mutation check, through `signoff` |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains |
| `make check-clock-gating` | share of flops behind a clock gate |
| `make check-x` | four-state Icarus run: no control output unknown after reset |
| `make check-latency` | window read to pixel port on the full-rate, stall and handoff runs |
| `make check-slvt` | SLVT share of the cells of the final database |
| `make check-shift-reset` | proof behind the shift-mode hold exception on the reset synchronizers |
| `make check-scan` | shift through every chain of the final netlist |
| `make check-power` | standard-cell and SRAM power of the full-load, decomposition and idle runs; fails on the idle and decomposition ratios |
| `make power-table POWER_RUN=flow-N` | the power table of the documents: the three runs at TT and full load at SS and FF |
| `make views` | hand-off views of the final database in `build/flow/views/` (GDS, LEF, SS and FF Liberty, netlists, SPEF, SDC of each mode) |
| `make views-update` | copies the rebuilt LEF and Liberty into `views/`, which sign-off compares with a rebuild |

Each own check has a `-case` target that feeds it its bad input from
`tests/cases/` and passes only if the check fails on it.
