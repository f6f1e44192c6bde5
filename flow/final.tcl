# Final database and DEF, then timing on extracted parasitics
source flow/setup.tcl
set ::clock_tree_built 1
open_stage eco
write_db $build_dir/final.odb
write_def $build_dir/final.def

read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
report_stage final
report_clock_skew -setup > $build_dir/reports/final.skew.rpt
