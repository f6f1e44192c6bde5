# Global routing, repair on its parasitics, and global routing again
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock

# The placement estimate counts 0.17 fF/um along a net's Steiner tree. On
# flow-7's routed wires, extraction showed setup at -426 ps and hold at
# -152 ps where the estimate after the tree showed -36 and -9: the long nets
# (scan links beside functional loads, write data around the SRAMs) carry up
# to three times the estimated capacitance. The global router's parasitics
# read -399 and -175, so the repair runs on them. Repair with the router
# updating each changed net took over half an hour on hold alone; here the
# repaired nets keep the estimate, and the whole design is routed again.
set_routing
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/route_global_first.congestion.rpt
estimate_parasitics -global_routing
report_stage route_global_first

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/route_global.congestion.rpt
write_db $build_dir/route_global.odb
write_guides $build_dir/route_global.guide

estimate_parasitics -global_routing
report_stage route_global
