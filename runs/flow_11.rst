flow-11: the grid, clock and ECO fixes, through global routing
===============================================================

flow-11 is ``make final`` in a fresh clone with ``FLOW_THREADS=8
ROUTE_THREADS=12``. It started at commit 54fe394; the clock stage failed
twice on script errors and was rerun at commits caf805e, 7d21413 and
d7f3d37, and global routing was started again at commit afa3842 with a
larger hold margin. make reran only the stages whose inputs changed (its
stamps hold the inputs' hashes; the PDN script's rewrite at d7f3d37 gave a
byte-identical database, so placement was kept). The run had not reached
detailed routing when this record was written, so it has no sign-off
verdict.

What changed against flow-10:

* RTL: the sampler lanes' and coordinate interpolation's isolation ANDs
  and their valid copies are gone (runs/isolation.rst). Synthesis gives
  62,275 cells (62,666 on flow-10), 9,875 flops.
* Grid: the M8 straps are 0.576 um wide, one of each net every 10.8 um,
  in the gaps between the M6 pairs. In the PDN database no M6 shape of a
  via stack is taller than 0.51 um (flow-10: 3,036 merged pads taller than
  0.64 um, up to 1.536 um), so the M6.W.2 markers should be gone. An
  estimate of the static drop with ``analyze_power_grid`` on flow-10's
  placement and a uniform activity rose from 1.05% to 1.19% on VDD and from
  1.05% to 1.11% on VSS; sign-off's IR figure on flow-10 was 1.22% and
  2.32%.
* Placement: setup repair with a 20 ps margin (+19.4 ps at SS after it).
* Clock stage: sinks of a tree net more than 40 um from its driver get a
  buffer of their own (9 groups; port registers excluded); every gate on
  the free-running tree is balanced towards the mean, not only the port
  groups, first through taps within 40 um and then within 80 um through a
  buffer of its own; the mean is measured again before the port groups;
  early port registers that no tap brings in get delay buffers. Setup
  repair after the tree has a 30 ps margin.
* Global-routing repair: setup margin 10 ps, hold margin 25 ps.
* ECO: the router's access points go into the database before the touched
  nets are routed; only the touched nets are routed again, in a session of
  their own (runs/eco_incremental.rst); gated stages that capture failing
  paths while launching with slack get a late clock; setup margin 15 ps
  and hold margin 10 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - global placement (placement parasitics)
     - -100.9
     - -551.7
     - -6.0
     - 63,070
   * - placement and repair
     - +19.4
     - 0.0
     - -2.3
     - 64,172
   * - clock tree and repair
     - -52.2
     - -567.1
     - +1.5
     - 72,705
   * - global routing, before repair (its parasitics)
     - -191.8
     - -14,992.0
     - -56.8
     - 72,705

At the clock stage 430 of the 903 port flops on ``clk`` lay more than
44.45 ps from the mean at SS before balancing (flow-10: 203), and 32 after
it, all of them the 32 flops of fill pin group 3 (+59.8 ps late; the only
tap that would bring them in is 72 um away). The inner gates' balancing
kept 67 moves within 40 um and 3 within 80 um. After the tree's repair
only the fill pin gates' enables failed setup (15 endpoints, worst
-52.2 ps): ``fill_valid`` arrives 445 ps into the cycle, and a gate's clock
pin is about 200 ps ahead of its flops.

The first global route used 21.9% of the resources with no overflow
(814,714 um). It read -191.8 ps before its repair. The worst path ends
at an SRAM's write data from a flop with a 596 ps output slew, which the
stage's slew repair comes to first; the largest group is the bg lane's
stage-1 to stage-2 paths (251 of the failing endpoints), whose launch flops
are clocked 166 ps after the capture flops on the global routes' clock
parasitics, where the placement estimate had put the two groups' means
within 27 ps of each other (599.2 and 572.3 ps). The tree is balanced on
estimates that the clock nets' global routes do not keep, which is the
cause that the clock stage's margins cannot cover. A separate global route
of the clock stage's database (the same commands, outside the make flow)
put 31 of the 146 gated groups more than 30 ps from the gated flops' mean
of 637.6 ps, with the bg lane's stage-1 group at +38.7 ps and its stage-2
group at -25.1 ps. The rest of the 166 ps lies inside the groups: the
stage-1 gate's 408 flops already spanned 87 ps on the placement estimate
(539.4 to 626.2 ps), and the failing path runs from its late end to the
early end of stage 2. The ECO's late clocks
for such stages act on the routed parasitics; rebalancing the gated
groups on the global routes, before detailed routing, is the fix at the
cause and has not been written yet.

The stage's hold repair with the 25 ps margin ran for over 80 minutes
(flow-10's whole stage took 25): a backtrace shows each hold buffer
updating the global routes of its dirty nets
(``RepairHold::makeHoldDelay`` to ``GlobalRouter::updateDirtyRoutes``).

Not run on flow-11 yet: detailed routing, the ECO, sign-off and the own
checks on the final database.

Later in the session
--------------------

Global routing was started again at commit e470d87, with the hold margin
moved to the clock stage (20 ps there, 12,910 hold buffers on placement
estimates; 10 ps at global routing). make then ran to the end of
``make final`` without an error. Figures from the stages' own reports
(``reports/*.metrics``), not from sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
   * - clock tree and repair
     - -52.2
     - -566.8
     - +7.8
   * - global routing, after repair
     - -101.9
     - -1,141.7
     - +6.2
   * - final, extracted (after the ECO's incremental routing)
     - -35.2
     - -119.4
     - -6.8

The ECO touched 6,127 nets (4,710 with wiring), added one stage delay
buffer, and its routing of the touched nets ended without DRT-1231.
``make signoff`` has not run on this database, so flow-11 has no verdict.

flow-11's build folder was lost with its machine before ``make signoff``
ran on it, so flow-11 has no sign-off verdict. flow-12
(runs/flow_12.rst) repeated its stages to the clock tree with the same
figures, and went on with the changes that flow-11 showed were needed.
