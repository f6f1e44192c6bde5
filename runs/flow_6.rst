flow-6: derived outline, repair at global routing stalled
=========================================================

The first run on the 264.6 x 176.4 um outline, with the RTL of commit
1eb94c4 (fill pin register gated in 32-bit groups). Utilization was 52.4%
after placement and 54.3% after the clock tree, against 64.6% and 67.5% on
the provisional outline.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - cell area (um2)
     - cells
   * - placement (ideal clocks)
     - -2.1
     - -7.3
     - -2.0
     - 52.4%
     - 9,784
     - 64,933
   * - clock tree and repair
     - -37.0
     - -152.2
     - -8.9
     - 54.3%
     - 10,674
     - 73,382

After the tree only the enables of seven of the sixteen fill pin gates
missed setup, by up to 37 ps. Splitting the gate had halved the miss, but
each gate's clock still arrives about 190 ps before the mean and ICGx1
needs 55 ps of setup at its enable.

Global routing finished without overflow in 6 minutes (34.7% of the
routing resources used, most on M3 at 52%). The repair that followed did
not. ``repair_design`` on global-route parasitics showed no progress in 15
minutes, and once it was removed, hold repair spent over 20 minutes on
buffers because the router rerouted the changed nets after each one (a
stack trace showed ``RepairHold::makeHoldDelay`` in
``GlobalRouter::updateDirtyRoutes``). The run was stopped. Repair now
happens after the tree and again in the ECO round on the extracted
database, and global routing only routes.

The clock stage of this run looked up flop clock pins by names with
escaped brackets, which matched only flops without a bus index, so the
mean arrival came from a subset (619.6 ps against 582.8 ps over all
flops) and the tile buffers were clocked 92 ps ahead. flow-7 repeats the
run from placement with the lookup fixed.
