# Global routing, repair on its parasitics, and global routing again
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock_balanced later

# The placement estimate counts 0.17 fF/um along a net's Steiner tree. On
# flow-7's routed wires, extraction showed setup at -426 ps and hold at
# -152 ps where the estimate after the tree showed -36 and -9: the long nets
# (scan links beside functional loads, write data around the SRAMs) carry up
# to three times the estimated capacitance. The global router's parasitics
# read -399 and -175, so the repair runs on them.
#
# Only the nets that repair and legalization change are routed again, in an
# incremental session, as the stock flow does. flow-9 routed the whole design
# a second time instead: hold at FF, +5.0 ps at the end of repair, read
# -39.4 ps on the new routes, since every net moved, the clock nets too.
set_routing
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/route_global_first.congestion.rpt
estimate_parasitics -global_routing
# The port budgets' reference register is picked on these routes.
read_constraints
report_stage route_global_first


repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_global_design.congestion.rpt

estimate_parasitics -global_routing
# The setup margin covers the step from these estimates to the first
# extraction: -22.9 ps after repair here and -32.8 ps on flow-10's routes.
# Hold read -0.4 ps here and -20.0 ps on those routes; its margin is taken
# at the clock stage, since each hold buffer here reroutes its nets
# globally (a 25 ps margin here ran for over 100 minutes on flow-11).
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_global.congestion.rpt
check_placement
global_connect

write_db $build_dir/route_global.odb
write_guides $build_dir/route_global.guide

estimate_parasitics -global_routing
report_stage route_global
