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

The picture is the routed design of runs flow-16 and flow-17 (the same) on the 264.6 x 176.4 um
outline (made by `flow/route_image.py` from its final DEF): standard cells
without filler in blue, the ten SRAMs in grey, pins in red, and the signal
wiring of M5 (red), M6 (green) and M7 (violet). The eight window banks
stand in four columns on the south edge around their lane channels, and
the two tile buffers sit in the north-west corner under the camera and
layer pins.

## Status

**The design is signed off: SIGNOFF PASS on flow-17**
([runs/flow_17.rst](runs/flow_17.rst)): one `make signoff` in a clean
clone of commit 71ab6db with an empty build folder
(`FLOW_THREADS=8 ROUTE_THREADS=12 SIGNOFF_CORES=8`), every stage from
synthesis to the views and sign-off in one run of 253 minutes: 29 checks
passed (not applicable: lock, frozen, antenna, levels, faults), every own
check passed on the same database, and the record check found the
figures of `runs/signoff.csv` unchanged (23 of 23). The lock check needs
the locked limits file beside the clone, which that run's folder lacked;
`signoff run signoff/tapiolite.toml --only lock` on the same clone with
it passed. `signoff/pending` is empty.

flow-17 repeated flow-16 ([runs/flow_16.rst](runs/flow_16.rst)) exactly:
flow-16 had reached SIGNOFF PASS on a database whose stages ran at
several commits on an earlier machine, each reused by its input stamp;
flow-17 rebuilt every stage from the committed files and each stage gave
the same figures, down to a byte-identical routed picture. The stages
after the ECO (commit d7a5c7a) are the trim stage, a second ECO round on
the extracted routes that moves late port registers' branches up the
clock tree, delays early ones and repairs hold, and the Vt stage, which
swaps threshold flavours only (same cell size, pins and routes) for setup
and for the port registers still late. The views in `views/` are
flow-16's (commit f9bbd0d), and sign-off's rebuilt-views check passed on
flow-17's. All figures below are from flow-17's sign-off run unless a row
names another run. Local CI (`.ci/run` with an empty HOME) passed on
commit 71ab6db and again on bf92239, 12 to 14 minutes each.

flow-15 ([runs/flow_15.rst](runs/flow_15.rst)) ended at SIGNOFF FAIL with
setup -14.9 ps, hold -8.4 ps and port skew 73.9 ps.

### Releases

Release 1.1 is commit 71ab6db (tag `v1.1`): the RTL, constraints, flow
and views of flow-16 and flow-17. `signoff run signoff/tapiolite.toml
--release` on flow-17's database, in the same clone with the locked limits
file beside it, gave **SIGNOFF PASS** with 30 checks passed (lock
included; not applicable: frozen, antenna, levels, faults) in 18 minutes
on 12 cores (runs/flow_17.rst).

Release 1.0 is commit 2657e08 (tag `v1.0`): the RTL, constraints, flow and
views of flow-12, released with flow-12's misses listed (runs/flow_12.rst),
since closure had not reached SIGNOFF PASS then. `signoff run signoff/tapiolite.toml --release`
on flow-12's database gave SIGNOFF FAIL with 25 checks passed; failed: ir,
drc (the stale M6.W.2 pending row alone), slack, clocks and electrical.

The power table in the specification is flow-16's, whose database flow-17 rebuilt unchanged (`make power-table POWER_RUN=flow-16`:
27.63 mW of standard cells at TT on full load, 22.18 mW at SS and
35.79 mW at FF; idle 8.0% and decomposition 31.9% of full load). The integration notes
([doc/integration.rst](doc/integration.rst)) give flow-16's clock
insertion delays and drop (flow-17's are the same). Sign-off's workload power is 73.95 mW on
flow-16 (flow-15: 73.93 mW; flow-12: 74.25 mW).

### Open

Nothing is pending at sign-off. Weaknesses that remain:

* Thin margins: port skew 43.1 ps at SS and 44.2 ps at FF against
  44.45 ps, hold +2.3 ps at FF. The early port register
  `u_warp.u_coord.g_pixel_partial[1].reduced[0]` (-43.1 ps) has no move in
  the Vt stage, since the tree's buffers are RVT.
* The ECO and trim rounds still estimate the routes of the nets that they
  resize far too low on the background lane's wide fan-out nets (30 to
  36 ps); the Vt stage recovers it without routing (97 cells, SLVT share
  2.6% of the 25% allowed).
* The trim round's set of port registers leaves out the scan chains' end
  registers (sign-off counts them; the Vt stage does), and its clock moves
  carry macro clock pins under a moved node without counting them.

### Closed since flow-10

* slack: setup at SS from -53.2 ps (flow-10) to +8.3 ps, hold at FF from
  -28.5 ps to +2.3 ps (flow-16). The trim round moved the fill pin runs'
  clock 58.7 ps earlier and took out the hold buffers that the late clock
  had needed; the SRAM `u_fg_bank_1`, on the same branch, no longer misses
  hold. The Vt stage brought the background lane from -20.6 ps to +8.3 ps
  with exact parasitics.
* clocks: port skew from 81.4 ps (flow-10) and 73.9 ps (flow-15) to
  43.1 ps at SS, 41.4 ps at TT and 44.2 ps at FF, 0 of 918 port registers
  over; clock-pin slew 51.6 ps at TT (flow-13: 77.4 ps).
* drc: the M8 straps are 0.576 um wide, so no M6 pad of a via stack is
  taller than 0.51 um; no judged marker since flow-12.
* ir: VDD 1.92% and VSS 1.66% on flow-16, with a 0.288 um VDD strap on M8
  at the core's top edge (flow-12: VDD 3.04%).
* The fill pin gate enables from `fill_valid` (flow-13: -50.7 ps): each
  gate enabled from a port drives its flops directly, in runs of at most
  16 flops, each on a copy of the gate.
* Open nets: flow-13's two ECO delay nets without guides; the ECO and trim
  stages give such nets local guides and fail on any net without wiring.
* setup on internal paths: the lane isolation ANDs are gone
  ([runs/isolation.rst](runs/isolation.rst)), every gated group is
  balanced at the clock stage and again on the first global routes, and the
  ECO routes only the nets that it touched, after putting the router's
  access points into the database.
* hold: the scan chains are regrouped by clock net before the clock stage's
  hold repair, which then inserted 7,203 hold buffers instead of 12,910
  ([runs/scan_order.rst](runs/scan_order.rst)).
* electrical: slew misses at SS from 82 pins (flow-10) to none at any
  corner since flow-13 (worst 311.3 ps against 320 ps on flow-16).

The RTL was frozen at commit 1eb94c4. Three changes since have a written
reason: commit 78c0346 (the reset synchronizer's first stage feeds one
flop) answers sign-off's crossing check on flow-7, commit 54fe394
removes the multipliers' isolation ANDs, which saved no power on any
workload and sat on flow-10's worst setup path
([runs/isolation.rst](runs/isolation.rst), review finding R10), and
commit 97154cc samples the register request's fields at the edge that
first samples `reg_req`, so that a host reset with the register port
cannot start an access with its reset values
([runs/flow_18.rst](runs/flow_18.rst)). That change was laid out again
(flow-18) rather than patched by an ECO, so no ECO script or patch stands
outside the flow: the ECO, trim and Vt stages are stages of
`make signoff`. The
outline is fixed at 264.6 x 176.4 um (46,675 um2), a locked goal.

The block is one flat level, so the timing that `signoff` reports is the
block's flat timing; there is no separate flat-timing script.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | setup WNS +8.3 ps at SS; +117.2 ps at TT, +160.4 ps at FF | flow-17 |
| hold | 0 ps | +2.3 ps at FF, +18.5 ps at SS, +14.0 ps at TT; shift mode the same or better | flow-17 |
| port skew | 44.45 ps | 43.1 ps at SS, 41.4 ps at TT, 44.2 ps at FF (0 of 918 port registers over) | flow-17 |
| clock-pin slew, TT | 60 ps | 51.6 ps | flow-17 |
| register clock | 10 ns, asynchronous | crossings pass (6 of 6) | flow-17 |
| modes | `func`, `shift` | both judged; sdc, constrained and exceptions pass | flow-17 |
| full scan | 16 chains | 16 chains, regrouped by clock net; shift through every chain of the final netlist passes (9,877 bits); the reset synchronizers' four flops left out | flow-17 |
| outline | 1.5:1 at 56% | 264.6 x 176.4 um, 54.9% in sign-off's count | flow-17 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` on flow-17 |
| routing layers | M1 to M7, supply M8 and M9 | routing check passes: 0 opens or shorts; 701,326 um of wire | flow-17 |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC: no judged marker (258 rules) | flow-17 |
| static IR drop | 3% per rail | VDD 1.92%, VSS 1.66% | flow-17 |
| SLVT share | 25% of cells at most | 2.6% | flow-17 |
| idle and decomposition power | 15% and 40% of full load | 8.0% and 31.9% (standard cells, full load 27.63 mW at TT, routed netlist with parasitics, `make check-power`); sign-off's workload power with the SRAMs 73.95 mW | flow-17 |
| flops behind clock gates | 90% at least | 99.7% | flow-17 |
| window read to pixel | 9 cycles at most | 7 cycles at full rate, 9 after a two-cycle `pix_ready` dip | `make check-latency` at e9ceb69 |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 62,265 at synthesis, 76,261 placed after the Vt stage (58,279 in sign-off's count, buffers and ties aside) | flow-17 |

Sign-off's source checks pass on this RTL: the testbench's twelve runs
(16 of 16 items), coverage (100% of lines and branches) and mutants, with
three survivors that no input within the specification exposes (see
below). On flow-16's layout the gate-level bench (24 of 24), equivalence,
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
| `make place`, `make clock`, `make clock-balance`, `make route-global`, `make route`, `make eco`, `make trim`, `make vt` | the flow up to that stage |
| `make bench`, `make mutants` | the testbench's twelve runs and the mutation check, through `signoff` |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains |
| `make check-clock-gating` | share of flops behind a clock gate |
| `make check-x` | four-state Icarus run: no control output unknown after reset |
| `make check-latency` | window read to pixel port on the full-rate, two-cycle `pix_ready` dip, stall and handoff runs |
| `make check-slvt` | SLVT share of the cells of the final database |
| `make check-shift-reset` | proof behind the shift-mode hold exception on the reset synchronizers |
| `make check-scan` | shift through every chain of the final netlist |
| `make check-power` | standard-cell and SRAM power of the full-load, decomposition and idle runs; fails on the idle and decomposition ratios |
| `make power-table POWER_RUN=flow-N` | the power table of the documents: the three runs at TT and full load at SS and FF |
| `make views` | hand-off views of the final database in `build/flow/views/` (GDS, LEF, SS and FF Liberty, netlists, SPEF, SDC of each mode) |
| `make views-update` | copies the rebuilt LEF and Liberty into `views/`, which sign-off compares with a rebuild |

Each own check has a `-case` target that feeds it its bad input from
`tests/cases/` and passes only if the check fails on it.
