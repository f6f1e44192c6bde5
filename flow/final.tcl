# Final database and DEF, then timing on extracted parasitics
source flow/setup.tcl
set ::clock_tree_built 1
open_stage fix later
set block [ord::get_db_block]

# Net names that are port names
# Synthesis named the shared tie-low net after the first port it drove,
# scan_out[0]. The scan outputs now have nets of their own, and a netlist
# written with a wire of that name would join the port to the tie cell, so
# such a net is renamed.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new_name "[regsub -all {[^A-Za-z0-9_]} $name _]net"
    $net rename $new_name
    puts "net $name renamed $new_name: port $name is on [[$port getNet] getName]"
  }
}
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Parasitics of the final database, with its net names; extraction drops
# the router's patches, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
# The port budgets' reference register is picked on the extracted parasitics, as at sign-off.
read_constraints
report_stage final
report_clock_skew -setup > $build_dir/reports/final.skew.rpt
