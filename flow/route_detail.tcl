# Detailed routing, antenna check and filler
source flow/setup.tcl
set ::clock_tree_built 1
open_stage route_global
set_routing

detailed_route \
  -output_drc $build_dir/reports/route_detail.drc.rpt -droute_end_iter 64 -verbose 1

# The kit's technology LEF carries no antenna rules, so this check has
# nothing to measure; it stays in so that a kit with rules gets them checked.
check_antennas -report_file $build_dir/reports/route_detail.antenna.rpt

# Filler
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
write_db $build_dir/route.odb
