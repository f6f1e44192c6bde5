# Bad input for the scan shift check: one scan flop's SE moved from scan_en to
# cam_valid, which is low in shift mode, so that flop captures D instead of SI
# Usage: NETLIST=in.v OUT=out.v openroad -exit tests/cases/scan_enable_cut.tcl
source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set victim [lindex [lsort $names] [expr {[llength $names] / 2}]]
set enable [[$block findInst $victim] findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm cam_valid] getNet]
puts "scan enable of $victim cut"
write_verilog $::env(OUT)
