flow-17: one make signoff from a clean checkout
================================================

flow-17 is ``make signoff`` in a fresh clone of commit 71ab6db with an
empty build folder, on a new machine, with ``FLOW_THREADS=8
ROUTE_THREADS=12 SIGNOFF_CORES=8`` and no other setting: synthesis,
floorplan, grid, placement, the clock stage, global and detailed routing,
the ECO, the trim and Vt stages, the final database, the views, sign-off
and the own checks, all in one run at one commit (started 00:29 UTC,
ended 04:43 UTC: 253 minutes, of which the three detailed routes took about 50 minutes each). Figures are from the stages' logs and from sign-off's
report of this run.

Why
---

flow-16 reached SIGNOFF PASS on a database whose stages had run at
several commits and on an earlier machine, each stage reused by its input
stamp (runs/flow_16.rst). This run shows that the committed files alone
rebuild that result.

Stages
------

Each stage gave the same figures as the run that last built it, so the
flow repeats exactly at a fixed thread count (the clock stage and global
routing ran on 4 threads in flow-15 and on 8 here, with the same
results):

.. list-table::
   :header-rows: 1

   * - stage
     - flow-17
     - earlier run, same figures
   * - placement (setup / hold WNS, cells)
     - +19.4 ps SS / -2.3 ps FF, 64,172
     - flow-13
   * - clock stage (setup WNS / TNS, hold WNS, cells)
     - -9.0 / -21.1 ps, +16.5 ps, 73,842; 49 port flops beyond 44.45 ps
       (the round within 80 um taken back: it made 112)
     - flow-15
   * - global routing after repair
     - -15.2 / -82.4 ps, -5.2 ps (TNS -9.5), 75,249 cells
     - flow-15
   * - ECO, first extraction
     - setup -14.7 ps, hold -22.9 ps, 39 slew violations; 803 hold
       buffers, 5,257 nets touched, wires of 4,089 removed
     - flow-15
   * - trim stage, ECO database extracted
     - setup -14.9 ps, hold -8.4 ps; 891 port registers, 56 beyond 40 ps,
       worst ``pin_data[194]`` +74.6 ps; 2,667 nets touched
     - flow-16
   * - trim stage, after repair (estimate)
     - setup +15.2 ps, hold +10.3 ps; 32 hold buffers out
     - flow-16
   * - Vt stage
     - trim database read -20.6 ps / +3.8 ps; 2 leaf clock buffers and
       97 data cells one flavour faster; setup +8.3 ps, hold +3.8 ps
     - flow-16

Sign-off
--------

The verdict was **SIGNOFF PASS** with 29 checks passed (not applicable:
lock, frozen, antenna, levels, faults), and every own check passed on the
same database (``make signoff`` exit status 0). The record check compared
the run's figures with ``runs/signoff.csv`` (flow-16's) and passed all 23
items: the figures are the same. The lock check is not applicable inside
the run because the clone stands where the locked limits file has no
copy beside it; ``signoff run signoff/tapiolite.toml --only lock`` in the
same clone with the file beside it passed (2 of 2 items).

* slack: setup +8.3 ps at SS, +117.2 ps at TT, +160.4 ps at FF; hold
  +2.3 ps at FF, +18.5 ps at SS, +14.0 ps at TT; the shift mode the same
  or better (setup +1,597 ps at SS).
* clocks: port skew 43.1 ps at SS (``g_pixel_partial[1].reduced[0]``
  early, mean 547.3 ps), 41.4 ps at TT and 44.2 ps at FF
  (``pin_data[194]``) against 44.45 ps, 0 of 918 port registers over;
  clock-pin slew 51.6 ps at TT (limit 60 ps).
* electrical 13 of 13, ir VDD 1.92% (13.4 mV), drc (no judged marker),
  lvs, routing, parasitics, equivalence, gate-level bench (24 of 24),
  power (73.95 mW) and the source checks pass.
* 76,261 placed cells (58,279 logic cells at sign-off), 10,772.3 um2 of
  cells, 701,326 um of wire and 816,021 vias, utilization 54.9%.

Own checks: floorplan and scan plan, clock-gated share 99.7%, SLVT share
2.6% (RVT 68,553, LVT 5,694, SLVT 2,014), latency at most 7 cycles at
full rate and 8 with stalls (the check then left out pairs read at a low
``pix_ready`` edge; counted from the edge after the read, the design gives
9 after a two-cycle dip), the shift-reset proof, scan shift through
every chain (9,877 bits), the views' SDC read-back, and power: cells
27.63 mW at TT on full load, idle 8.0% and decomposition 31.9% of it,
the same as the specification's table (flow-16). The final picture
(``build/flow/final.png``) is byte for byte the committed
``doc/images/routed.png``.

Release run
-----------

``signoff run signoff/tapiolite.toml -D build=build/flow -j 12 --release``
in the same clone, with the locked limits file beside it, on the same
database: **SIGNOFF PASS**, 30 checks passed (lock 2 of 2; not
applicable: frozen, antenna, levels, faults), record 23 of 23, in 18
minutes. The release is commit 71ab6db (tag ``v1.1``).

What is left
------------

The margins are flow-16's (runs/flow_16.rst, What is left): port skew
1.4 ps under the limit at SS and 0.2 ps at FF, hold +2.3 ps at FF; the
trim round's port set without the scan chains' end registers; the repair
rounds' low estimate of rerouted wide fan-out nets.
