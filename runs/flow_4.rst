flow-4: scan enable repaired
============================

The place stage now lifts the case analysis of ``scan_en`` and
``scan_mode`` for ``buffer_ports`` and ``repair_design`` and sets it again
afterwards. Five buffers went into the scan enable, and the electrical
report of the place stage is empty. Timing did not move: WNS -5.3 ps, TNS
-5.7 ps at SS, hold -8.4 ps at FF with ideal clocks, 71,305 cells, 62.6%
utilization, no global-routing overflow.

The paths that set the slack at placement:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - sampler lane E1, ``select_pixel[*].dx`` to ``corner_1``
     - -5.3
     - offset compare, a fanout tree of 8 and 25, then a 7-level AND-OR
       chain of the 9:1 select and substitution, 15 cells in all
   * - register file tile counters, ``warp_tiles[3]`` to ``warp_tiles[31]``
     - -0.5
     - the increment's carry as a chain of OR5 and OR3 gates (-104 ps
       before repair)
   * - core reset synchronizer to ``cam_ready``
     - +1.1
     - the port gates share the synchronizer flop with the whole reset
       tree, 416 ps of the 445 ps budget

Hold at FF, the clock tree and the scan chains are not part of this run.
