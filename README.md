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

The picture is the routed design of run flow-20 on the 264.6 x 176.4 um
outline (made by `flow/route_image.py` from its final DEF): standard cells
without filler in blue, the ten SRAMs in grey, pins in red, and the signal
wiring of M5 (red), M6 (green) and M7 (violet). The eight window banks
stand in four columns on the south edge around their lane channels, and
the two tile buffers sit in the north-west corner under the camera and
layer pins.

## Status

**The current design is not signed off.** The requirements call it
signed off when one `make signoff` from a clean checkout gives SIGNOFF
PASS and every own script passes. That run, flow-21
([runs/flow_21.rst](runs/flow_21.rst)), made from a clean checkout of
commit fe88314 with an empty build folder (`FLOW_THREADS=8
ROUTE_THREADS=12 SIGNOFF_CORES=8`, 4 h 42 min), gave **SIGNOFF FAIL** with
27 checks passed; every own check passed. Failed:

* clocks: port skew 56.7 ps at SS against 44.45 ps (2 of 916 port
  registers over, worst `u_warp.fg_wdata[236]_reg`);
* rebuilt: the committed timing models in `views/` (flow-20's) differ from
  the rebuilt ones. The flow did not repeat flow-18's layout: everything
  up to the clock tree came out identical byte for byte, the clock
  stage's database differed in 4,213 bytes with an identical DEF, and
  detailed routing's track assignment then differed on identical guides.
  The cause is not found.

Both misses stand in `signoff/pending`. Setup (+6.3 ps at SS), hold
(+2.7 ps at FF), clock-pin slew (50.3 ps), slew, IR drop (1.72%) and the
rest passed. Commit 37c7cf5, after the run, lets the fix stage hang a
late port register's branch through a buffer where a direct step would
take more setup slack than it has; on flow-21's databases its edit step
estimated no port register beyond 44 ps, but it has not been routed or
signed off.

flow-20 ([runs/flow_20.rst](runs/flow_20.rst)), the same RTL and flow
built stage by stage in one clone (flow-18's databases through the
flavour stage, then the fix stage at commit 73217d5), got SIGNOFF PASS
with 29 checks passed on its own database, and `views/` holds its
timing models and LEF. The figures below are from flow-20's sign-off run
unless a row names another run. Local CI (`.ci/run` with an empty HOME)
passed on commit 81b4311 in 10 minutes; the commit after it
changes only this sentence.

The run before, flow-19 ([runs/flow_19.rst](runs/flow_19.rst)), was the
fix stage's first version: it closed setup, slew and port skew and left
clock-pin slew at 95.7 ps on three ready flops, whose far clock buffer it
had moved; flow-20 buffers those flops' clock pins instead.

### Releases

Release 1.1 is commit 71ab6db: the RTL, constraints, flow
and views of flow-16 and flow-17, signed off. `signoff run
signoff/tapiolite.toml --release` on flow-17's database, with the locked
limits file beside the clone, gave **SIGNOFF PASS** with 30 checks passed
(lock included; not applicable: frozen, antenna, levels, faults) in 18
minutes on 12 cores (runs/flow_17.rst). Its figures: setup +8.3 ps at
SS, hold +2.3 ps at FF, port skew 43.1 ps, clock-pin slew 51.6 ps, IR VDD
1.92%. Its RTL still has the register port fault that commit 97154cc
mends: with a host that is reset together with the register port, a
reset in the first two `reg_clk` cycles of an access could start a write
with the host's reset values. No release has been cut from flow-20.

Release 1.0 is commit 2657e08: the RTL, constraints, flow and
views of flow-12, released with flow-12's misses listed (runs/flow_12.rst),
since closure had not reached SIGNOFF PASS then. `signoff run signoff/tapiolite.toml --release`
on flow-12's database gave SIGNOFF FAIL with 25 checks passed; failed: ir,
drc (the stale M6.W.2 pending row alone), slack, clocks and electrical.

The power table in the specification is flow-16's (`make power-table
POWER_RUN=flow-16`: 27.63 mW of standard cells at TT on full load, 22.18 mW
at SS and 35.79 mW at FF; idle 8.0% and decomposition 31.9% of full load);
flow-20's own power check gives 27.67 mW, 8.2% and 32.1%. The integration
notes ([doc/integration.rst](doc/integration.rst)) give flow-20's clock
insertion delays and drop. Sign-off's workload power is 74.0 mW on
flow-20 (flow-16: 73.95 mW).

### Open

The design is not signed off: flow-21, the `make signoff` from a clean
checkout, failed clocks (port skew 56.7 ps) and rebuilt (views differ),
and both stand in `signoff/pending`. Open besides:

* The flow does not repeat its layout from a clean checkout (flow-21
  against flow-18 on the same inputs); until it does, the committed views
  cannot match a rebuild, whatever the timing.
* The fix stage's buffered hang (commit 37c7cf5) has been run only as far
  as its edit step on flow-21's databases; no layout or sign-off run has
  used it, and no `make signoff` from a clean checkout has been run on the
  current commit.
* Thin margins: flow-20 had setup +0.7 ps at SS (`fill_valid` to the fill
  pin gate enables) and port skew 0.85 ps inside its window; flow-21 hold
  +2.7 ps at FF.
* The ECO and trim rounds estimate the routes of the nets that they
  resize or buffer far too low on wide fan-out nets (30 to 36 ps on
  flow-16's background lane, about 135 ps of wire on flow-18's
  `layer_ready` net); the flavour stage recovers part of it without
  routing, and the fix stage splits such nets by their loads' places.
* The trim round's set of port registers leaves out the scan chains' end
  registers (sign-off counts them; the flavour and fix stages do), its
  clock moves are judged on estimated clock nets, and they carry macro
  clock pins under a moved node without counting them.
* The ECO, trim and fix rounds repeat their preamble, their local-guide
  steps and their touched-net route scripts (`flow/eco.tcl`,
  `flow/eco_trim.tcl`, `flow/eco_fix.tcl`, `flow/route_*.tcl`); the fix
  stage sources the shared `flow/local_guides.tcl` and
  `flow/clock_ports.tcl`, and moving the older rounds onto them changes
  their inputs, so it waits for a full rebuild.
* The testbench runs the register port sweep with two lanes only; the
  bench cannot set `LANES`, and the front end does not depend on it.

### Closed on flow-19 and flow-20 (flow-18's misses)

* slack: setup at SS from -8.3 ps to +0.7 ps. The 75-load `layer_ready`
  net (95 ps of wire to its far loads) is split among four buffers by
  place, and fill pin gate 15 and its copy, whose flops were 26 ps early,
  get a buffer ahead of their clock pins.
* clocks: port skew from 56.4 ps to 43.6 ps at SS (`fg_wdata[236]` hung
  38 ps higher on its leaf's input net; the classify control gate, with
  one flop, from ICGx5 to ICGx1); clock-pin slew from 80.2 ps to 49.0 ps
  at TT (the queue entry leaf buffer moved to its loads' centre, a
  BUFx4f beside each ready flop on the port register tree's widest net).
* electrical: slew at FF from 323.6 ps on 10 pins to none over (worst
  296.2 ps at SS).

### Closed from flow-10 to flow-17 (release 1.1)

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
(flow-18, finished by the fix stage in flow-20) rather than patched by an
ECO, so no ECO script or patch stands outside the flow: the ECO, trim,
flavour and fix stages are stages of `make signoff`. The
outline is fixed at 264.6 x 176.4 um (46,675 um2), a locked goal.

The block is one flat level, so the timing that `signoff` reports is the
block's flat timing; there is no separate flat-timing script.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 889 ps | setup WNS +0.7 ps at SS; +99.5 ps at TT, +148.0 ps at FF | flow-20 |
| hold | 0 ps | +6.5 ps at FF, +8.9 ps at SS, +8.8 ps at TT; shift mode the same | flow-20 |
| port skew | 44.45 ps | 43.6 ps at SS, 39.4 ps at TT, 35.1 ps at FF (0 of 916 port registers over) | flow-20 |
| clock-pin slew, TT | 60 ps | 49.0 ps, 0 of 9,914 pins over | flow-20 |
| register clock | 10 ns, asynchronous | crossings pass (6 of 6); `reg_clk` port registers within 5.3 ps of their mean | flow-20 |
| modes | `func`, `shift` | both judged; sdc, constrained and exceptions pass | flow-20 |
| full scan | 16 chains | 16 chains, regrouped by clock net; shift through every chain of the final netlist passes (9,916 bits); the reset synchronizers' four flops left out | flow-20 |
| outline | 1.5:1 at 56% | 264.6 x 176.4 um, 55.2% | `make check-floorplan` on flow-20 |
| pin edges | north, south, east by interface | pass | `make check-floorplan` on flow-20 |
| routing layers | M1 to M7, supply M8 and M9 | routing check passes: 0 opens or shorts; 700,330 um of wire | flow-20 |
| DRC, LVS | no class beyond a stock block's | LVS passes; DRC: no judged marker | flow-20 |
| static IR drop | 3% per rail | VDD 1.72%, VSS 1.52% | flow-20 |
| electrical | slew 320 ps | no pin over; worst 296.2 ps at SS, 283.2 ps at FF | flow-20 |
| SLVT share | 25% of cells at most | 2.2% | flow-20 |
| idle and decomposition power | 15% and 40% of full load | 8.2% and 32.1% (standard cells, full load 27.67 mW at TT, routed netlist with parasitics, `make check-power`); sign-off's workload power with the SRAMs 74.0 mW | flow-20 |
| flops behind clock gates | 90% at least | 99.7% | flow-20 |
| window read to pixel | 9 cycles at most | 7 cycles at full rate, 9 after a two-cycle `pix_ready` dip | `make check-latency` on flow-20 |
| output tile throughput | 384 cycles | 384 cycles | testbench `workload` |
| layers tile throughput | 256 cycles | 256 cycles | testbench `workload` |
| cells | about 50,000 | 62,819 at synthesis, 78,519 placed after the fix stage | flow-20 |

Sign-off's source checks pass on this RTL: the testbench's twelve runs
(16 of 16 items), coverage (100% of lines and branches) and mutants, with
three survivors that no input within the specification exposes (see
below). On flow-20's layout the gate-level bench (24 of 24), equivalence,
RTL match, structure, crossings, LVS and routing pass.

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
| `make place`, `make clock`, `make clock-balance`, `make route-global`, `make route`, `make eco`, `make trim`, `make vt`, `make fix` | the flow up to that stage |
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
