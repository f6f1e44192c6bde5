# Detailed routing of the nets that the last ECO round (eco_fix.tcl) touched, over the routes of the rest
source flow/setup.tcl
set ::clock_tree_built 1
open_stage fix_repaired
set block [ord::get_db_block]
set_routing
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

# Fallback: every net routed again from fresh global routes
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "FIX: full reroute, wires of $destroyed nets removed"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/fix.congestion.rpt
}

detailed_route -output_drc $build_dir/reports/fix.drc.rpt -droute_end_iter 16 -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_db $build_dir/fix.odb
