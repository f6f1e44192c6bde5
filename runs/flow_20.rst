flow-20: the fix stage with clock edge buffers, SIGNOFF PASS on its database
============================================================================

flow-20 is ``make final views`` in flow-18's clone at commit 73217d5,
``FLOW_THREADS=8 ROUTE_THREADS=12``, 58 minutes. The commit changes only
the fix stage's clock rule after flow-19 (runs/flow_19.rst): a clock
buffer whose loads spread over 60 um stays where it is, and each of its
registers over 62 ps of clock slew at SS gets a BUFx4f (SLVT) beside its
clock pin. The stages up to the flavour stage are flow-18's databases (no
input of theirs changed), so the run made the fix stage, the final stage
and the views. Figures are from the stages' logs unless a line says
sign-off.

Fix stage
---------

Every rule acted as in flow-19 but the clock rule:

* ``fg_wdata[236]`` hung on its leaf buffer's input net (38.0 ps
  earlier); the classify control gate ICGx5 to ICGx1 (13.8 ps earlier);
  a BUFx4 ahead of fill pin gate 15 and of its copy.
* clock edge buffers beside the background, camera and fill ready flops
  (83.2, 92.7 and 74.9 ps at SS on the port register tree's buffer, whose
  6 loads spread over 111.3 x 61.8 um); the queue entry leaf buffer moved
  20.8 um and a foreground address leaf buffer 17.2 um to their loads'
  centres.
* five wide nets split among 18 BUFx6f, as in flow-19; 24 hold buffers.
* estimate after repair: setup +4.7 ps, hold +5.0 ps, no slew violation,
  no port register beyond 44 ps (worst fill pin data +42.7 ps).
* 91 nets touched (44 had wires), one of them (an edge buffer's net
  within one gcell) given local guides; route 39.9 min, 0 violations,
  700,329 um.
* final report: setup +2.6 ps at SS, hold +4.9 ps at FF, 78,519 cells
  (RVT 90.5%, LVT 7.4%, SLVT 2.2%).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` in the same clone at commit
7132427 (flow-20's views committed, ``signoff/pending`` empty), with the
locked limits file beside it, ``SIGNOFF_CORES=8``, 18 minutes:
**SIGNOFF PASS**, 29 checks passed (not applicable: frozen, antenna,
levels, faults, record; the record check wrote flow-20's figures into
``runs/signoff.csv``), and every own check passed (make ended with
status 0).

* slack: setup +0.7 ps at SS (``fill_valid`` to fill pin gate 11's
  copy; the flow's final report read +2.6 ps), +99.5 ps at TT, +148.0 ps
  at FF; hold +6.5 ps at FF (``fill_data[510]`` to ``pin_data[510]``),
  +8.9 ps at SS, +8.8 ps at TT.
* clocks: port skew 43.6 ps at SS, 39.4 ps at TT and 35.1 ps at FF
  against 44.45 ps (worst ``pin_data[242]``, 0 of 916 over); clock-pin
  slew 49.0 ps at TT, 0 of 9,914 pins over 60 ps.
* electrical: no pin over at any corner; worst slew 296.2 ps at SS,
  283.2 ps at FF, against 320 ps.
* passed: lock, rebuilt, size (58,803 cells, buffers and ties aside),
  structure, bench (16 of 16), equivalence, crossings (6 of 6), design,
  coverage (100% of lines and branches), placement, grid, LVS, RTL,
  power (74.0 mW at TT on the workload), macros, gate-level bench (24 of
  24), parasitics, corners, ir (VDD 1.72%, 12.0 mV; VSS 1.52%, 10.6 mV),
  routing (0 of 80,723 nets open, 0 shorts, 0 violations), mutants (the
  same three survivors), drc (no judged marker), constrained, exceptions,
  sdc and goals.

Own checks: floorplan and scan chains (16 chains, 9,894 links), clock-gated
share 99.7%, SLVT share 2.2%, the four-state check, latency (7 cycles at
full rate, 9 after a two-cycle ``pix_ready`` dip and on the stress runs),
the shift-reset proof, scan shift through every chain (9,916 bits) and
power (27.67 mW of standard cells at TT on full load; idle 8.2% and
decomposition 32.1% of it).

Margins
-------

The margins are thin: setup +0.7 ps at SS on the fill pin gate enables
from ``fill_valid``, and port skew 0.85 ps inside its window on the fill
pin data flops behind gates 7 and 8. Both paths stand as routed in
flow-18; the fix stage left them alone, since they passed.

How it was built
----------------

The databases come from one clone, whose build folder was empty when
flow-18 began: synthesis to the ECO at 97154cc, the trim stage and the
flavour stage at a99c2cd, the fix stage at 73217d5. The stages rerun when
the content of their inputs changes, and between those commits no input
of an earlier stage changed, so a ``make signoff`` from one clean checkout
of the same commit would run the same stages on the same inputs (flow-17
repeated flow-16's figures so). That full run, flow-21 (runs/flow_21.rst), did not repeat flow-20's
layout. The commit after 7132427 changes comments of
``flow/eco_fix.tcl`` only.
