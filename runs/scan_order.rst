Scan chains ordered by clock net: trial on flow-12's clock tree
================================================================

Question: how many of the clock stage's hold buffers are there because a
scan link joins flops on different clock leaves, and how many does ordering
each chain within its leaf groups save?

Input: ``clock_tree.odb`` of run flow-12's first clock stage (commit
518ee9d, the same tree as flow-11's: 430 port flops beyond 44.45 ps before
balancing, 32 after), the clock stage's tree before its repair. The chains
there are those stitched after global placement, along 5.4 um bands.

Script: ``scripts/scan_order_trial.tcl``, run twice side by side with three
threads each, ``ORDER=placement`` and ``ORDER=leaf``. Each opens the
database with the clock stage's constraints and placement estimates, counts
the scan-in pins that miss hold at FF, regroups the chains in the second
run with the procedure that the flow now uses (``flow/scan_order.tcl``), and
runs the clock stage's hold repair (``repair_timing -hold -hold_margin 20``)
alone, without the setup repairs around it in the stage.

.. list-table::
   :header-rows: 1

   * - chains
     - scan-in pins missing hold at FF before repair
     - worst (ps)
     - endpoints under the 20 ps margin
     - hold buffers inserted
     - scan link length (um)
     - longest link (um)
   * - as stitched (placement order)
     - 1,122
     - -154.4
     - 6,409
     - 12,510
     - 20,500
     - 152.6
   * - regrouped by clock net
     - 230
     - -143.4
     - 2,927
     - 6,790
     - 34,168
     - 171.1

Link lengths are the Manhattan distances between the flops' origins. The
regrouping found all scan flops on the sixteen chains (the procedure stops
otherwise), and removed 9 link buffers that were left without loads. After
both repairs hold at FF met the 20 ps margin on the estimate.

Diagnosis: the regrouping changes nothing but scan links, and it takes the
endpoints under the margin from 6,409 to 2,927; so at least 3,482 of them
were scan-in pins whose link crossed from one clock leaf to another and
saw the skew between the two (the worst such link missed by 154.4 ps).
The rest of the endpoints were not analysed here. Ordering within the leaf
groups removes 5,720 of the 12,510 buffers (46%), for 13.7 mm more scan
wire (about 1.7% of the 815 mm of global routes on flow-11) and a longest
link still under the floorplan check's 200 um.

Decision: the clock stage regroups the chains before its hold repair from
commit b9d7052 on; run flow-12 was restarted from the clock stage with it.
The figures that the full flow then gives are in runs/flow_12.rst.

Reproduce (about 4 minutes each with three threads):

.. code-block:: sh

   FLOW_BUILD=build/flow ORDER=placement openroad -exit scripts/scan_order_trial.tcl
   FLOW_BUILD=build/flow ORDER=leaf openroad -exit scripts/scan_order_trial.tcl

On a database built from commit b9d7052 or later, ``clock_tree.odb`` is
still written before the regrouping, so the trial repeats.
