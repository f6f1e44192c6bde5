flow-16: a trim round and threshold swaps after the ECO
=======================================================

flow-16 is flow-15's database carried on by two new stages between the
ECO and the final stage: ``make final`` in a clone of commit 018cc7a with
the new stage files (the trim and Vt stages, as committed in d7a5c7a), on
a copy of flow-15's build folder, so that every
stage up to the ECO kept its input stamp and was not run again. The trim
stage and its detailed route ran with ``FLOW_THREADS=8 ROUTE_THREADS=12``.
The views were then made, committed (as in commit f9bbd0d, which changes
nothing else of the flow's inputs) and sign-off ran in the same clone.
The commits in which these stages, views and records first stood were lost
with the machine that ran them; d7a5c7a, f9bbd0d and 71ab6db hold the same
files. Figures are from the stages' own logs unless a line says
sign-off.

Why
---

flow-15 ended with three misses, all found on its final database
(runs/flow_15.rst):

* setup -14.9 ps at SS in the background lane. The path ran through the
  25-load net of ``place13120``, which the ECO had resized (BUFx8 to
  BUFx10): on flow-15's first routes the same path had +7.5 ps, and on
  the ECO's routes the inverter after that net took 72.3 ps for 38.9 ps
  before. The ECO times the nets that it changes without any wire
  (EST-0027: no estimated parasitics once a SPEF is read), so its +15.0 ps
  estimate did not see the new route;
* hold -8.4 ps at FF on four data pins of ``u_fg_bank_1`` (the ECO's
  estimate: +10.0 ps);
* port skew 73.9 ps at SS. The fill pin runs of gate 6 and the fill valid
  flops sat behind a chain of four delay buffers that the tree builder had
  put in (``delaybuf_44``, ``_45``, ``_42``, ``_43``), 71 to 74 ps after the
  mean at sign-off; one copy of fill pin gate 1 behind the clock stage's
  delay buffer, +45 to +49 ps; the reset sampling flop +47.3 ps; the camera
  ready and ingest valid flops -45 ps.

Trim stage (flow/eco_trim.tcl)
------------------------------

On the ECO's routed database with the parasitics extracted from it, the
stage read setup -14.9 ps and hold -8.4 ps, the same as flow-15's final
report, and found 891 port registers (the scan chains' end registers left
out, see below), 56 of them beyond 40 ps of the mean (587.5 ps at SS in
the flow's timing), worst ``pin_data[194]`` at +74.6 ps. Its clock moves:

* ``delaybuf_44_clk`` (35 port registers: the two fill pin runs of gate 6
  and the fill valid flops, no other register) one level up, onto the net
  of ``clkbuf_2_2_0_clk``: 58.7 ps earlier. The SRAM ``u_fg_bank_1`` is
  clocked from the same branch and moved with it; its data pins' hold
  then passed;
* ``clock_delay_515093`` (the 16 registers of the copy of fill pin gate 1)
  one level up: 26.7 ps earlier;
* ``clkbuf_0_clk_regs`` (the reset sampling flop and 8 other registers)
  one level up: 32.4 ps earlier;
* a BUFx4 ahead of the clock pins of the ingest valid and camera ready
  flops, and one ahead of the background and fill ready flops.

By its estimate no port register was left beyond 40 ps (worst
``pin_texel[2]`` at +39.2 ps). The moves cost setup on the fill pin
inputs (-29.3 ps), and 32 hold buffers came out of their data paths, each
register's while hold at FF kept 10 ps (44 to 52 ps of delay each). The
first attempt removed them inside the incremental global-route session
and stopped with GRT-0703 (the router holds no segments for the nets it
merges); they now come out before the session opens, and the nets that
the clock moves and removals changed (102) are reconnected inside it so
that it routes them. Setup repair inside the session stopped with the
same error at its first buffer removal, and now runs with
``-skip_buffer_removal``. A first run of the script crashed in
``est::estimate_parasitic_net`` on the moved clock nets, which is no
longer called.

Repair then inserted 27 buffers on 24 slew nets, resized 103 cells and
swapped one pin pair for setup (estimate +15.2 ps) and inserted 53 hold
buffers (estimate +10.3 ps at FF). It touched 2,667 nets and removed the
wires of 2,377; the new BUFx4 ahead of the ingest valid and camera ready
flops was left without guides by the session and got local guides. The
detailed route took 51.4 minutes on 12 threads (peak 33.7 GB), from
24,954 violations after the first iteration to 0; 701,325 um of wire and
816,021 vias. The wiring check passed.

Extracted, the trim database read setup -20.6 ps at SS (TNS -205.5 ps,
37 endpoints: 34 in the background lane's stage 1 to stage 2 and three
``pix_data`` registers) and hold +3.8 ps at FF. The round's estimate
(+15.2 ps) was 36 ps off on the same kind of path as flow-15's ECO: the
fan-out nets of ``fx_1`` (``place13121``, now BUFx16f on 47 loads) were
resized and routed again, and the placement estimate of such a net is far
below its route. The trim round's clock move had also loaded
``clkbuf_2_2_0_clk`` (fan-out 2 to 3), which made the background lane's
stage-1 launch about 8 ps later.

Vt stage (flow/eco_vt.tcl)
--------------------------

The kit's RVT, LVT and SLVT cells have the same size and pins, so a
flavour swap keeps every wire and the extracted parasitics stay exact.
The stage first swapped the leaf buffers above the two port registers
that were still beyond 40 ps in the flow's timing, the first registers of
two scan chains in the background lane's stage 1 (``corner_1[153]`` at
+49.7 ps and ``corner_1[63]`` at +48.6 ps; sign-off counts them as port
registers because it times ``scan_in`` to their scan-in pins in the
functional mode; the trim round's port set had left the scan ports out):
``clkbuf_leaf_33`` and ``clkbuf_leaf_36`` of the lane's stage-1 clock went
from RVT to LVT, hold at FF stayed at +3.8 ps. One early port register
had no move: ``u_warp.u_coord.g_pixel_partial[1].reduced[0]`` at -46.4 ps
in the flow's timing (-43.1 ps at sign-off against -44.45 ps).

Then three rounds of data-cell swaps: 84 cells on 84 endpoints (setup
+0.4 ps), 11 (+2.8 ps) and 2 (+8.3 ps); 97 cells, 96 now LVT and one SLVT.
Hold at FF stayed at +3.8 ps and no swap was undone.

Final report
------------

Setup +8.3 ps at SS (TNS 0), hold +3.8 ps at FF; 76,259 cells (RVT 89.9%,
LVT 7.5%, SLVT 2.6%); utilization of the rows 97.8% with filler.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran in the same clone on a tree
whose flow files, views, constraints and empty ``signoff/pending`` are
those of commit 71ab6db (``SIGNOFF_CORES=8``). A partial run
before it (``--only slack,clocks`` with the views of f9bbd0d and flow-15's two
rows still pending) had passed every item of both checks and failed only
on the two rows, which were then removed.

The verdict was **SIGNOFF PASS** with 29 checks passed (not applicable:
frozen, antenna, levels, faults, record), and every own check passed.

* slack: setup +8.3 ps at SS (``fx_1[2]`` to ``row_sum_2[0]`` in the
  background lane), +117.2 ps at TT, +160.4 ps at FF; hold +2.3 ps at FF
  (``value_carry_4[11]`` to ``bg_color[11]``), +18.5 ps at SS, +14.0 ps at
  TT; the shift mode the same or better.
* clocks: port skew 43.1 ps at SS (``g_pixel_partial[1].reduced[0]``,
  early; limit 44.45 ps, mean 547.3 ps), 41.4 ps at TT and 44.2 ps at FF
  (``pin_data[194]``), 0 of 918 port registers over at any corner;
  clock-pin slew 51.6 ps at TT (limit 60 ps).
* electrical: no pin over at any corner (worst slew 311.3 ps at SS
  against 320 ps, on ``fg_wdata[180]``'s data pin).
* ir: VDD 1.92% (13.4 mV at (19.2, 160.1) um), VSS 1.66% (11.6 mV).
* drc: 258 rules, no judged marker; lvs, routing (0 opens and shorts of
  78,446 signal nets), parasitics, equivalence, gate-level bench (24 of
  24), power (73.95 mW on the workload at TT) and the source checks pass.

Own checks on the same database: floorplan and scan chains (utilization
54.9%), clock-gated share 99.7%, SLVT share 2.6% of 76,261 cells (RVT
68,553, LVT 5,694, SLVT 2,014), latency at most 7 cycles at full rate and
8 with stalls (a count that left out pairs read at a low ``pix_ready``
edge; see flow-17), the shift-reset proof, scan shift through every chain
(9,877 bits) and power (cells 27.63 mW at TT on full load; idle 8.0% and
decomposition 31.9% of it).

What is left
------------

The design meets every target at sign-off, with small margins:

* Port skew: 43.1 ps at SS against 44.45 ps (1.4 ps to spare) on one
  early register that no move reached (the Vt stage has no slower flavour
  for the tree's RVT buffers), and 44.2 ps at FF (0.2 ps to spare) on the
  fill pin run that the trim round moved.
* Hold: +2.3 ps at FF; the Vt stage undoes a swap only within 2 ps.
* The trim round's set of port registers leaves out the scan chains'
  end registers, which sign-off counts; the Vt stage's set has them.
  The trim round's clock moves take macro clock pins below a moved node
  along without counting them (the SRAM ``u_fg_bank_1`` moved 58.7 ps
  earlier on this run).
* Both repair rounds that resize cells still estimate the routes of the
  nets they touch far too low on the background lane's wide fan-out nets
  (36 ps on this run); the Vt stage recovers it without routing, within
  the SLVT share (2.6% of 25%).
* The specification's power table was remade from this database
  (``make power-table POWER_RUN=flow-16``) after the sign-off run.
