# Global routing and repair on its parasitics
source flow/setup.tcl
set ::clock_tree_built 1
open_stage clock

set_routing
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/route_global.congestion.rpt
estimate_parasitics -global_routing

# Repair
# Setup first, then hold at FF; the repaired nets are routed again
# incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_global.incremental.rpt
global_connect
write_db $build_dir/route_global.odb

estimate_parasitics -global_routing
report_stage route_global
