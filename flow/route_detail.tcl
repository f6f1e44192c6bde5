# Detailed routing, antenna check and filler
source flow/setup.tcl
set ::clock_tree_built 1
open_stage route_global
set_routing

# Detailed routing is most of the run, so it gets 12 threads (ROUTE_THREADS
# overrides), pinned so that a run repeats.
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

# In flow-7 the violations stood at 4 from the sixth iteration to the 64th,
# which took 22 of the 71 minutes, so the router stops after 16.
detailed_route -output_drc $build_dir/reports/route_detail.drc.rpt -droute_end_iter 16 -verbose 1
write_db $build_dir/route_detail.odb

# The kit's technology LEF carries no antenna rules, so this check has
# nothing to measure; it stays in so that a kit with rules gets them checked.
check_antennas -report_file $build_dir/reports/route_detail.antenna.rpt

# Filler of each threshold flavour, since rows take the flavour of their cells
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_db $build_dir/route.odb
