# Global routing
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock

# Timing was repaired after the tree. Repair here, with the router updating
# each changed net, took over half an hour on hold alone, so what the routed
# parasitics still show is left to the ECO round on the extracted database.
set_routing
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/route_global.congestion.rpt
write_db $build_dir/route_global.odb
write_guides $build_dir/route_global.guide

estimate_parasitics -global_routing
report_stage route_global
