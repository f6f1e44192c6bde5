# SLVT share of the logic cells of a database or a mapped netlist
source flow/config.tcl

set limit_pct 25.0

# Database, or netlist for a test case
if {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $source
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
} else {
  set source [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
  if {![file exists $source]} {
    puts "FAIL no database $source"
    exit 1
  }
  read_db $source
}

# Count by flavour
# Fill, decap and tap cells carry no logic and are left out, as are the macros.
array set count {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "FAIL cell [$inst getName] of unknown flavour ([$master getName])"
    exit 1
  }
  incr count($flavour)
  incr cells
}

if {$cells == 0} {
  puts "FAIL no standard cells in $source"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $count(R) $count(L) $count(SL) $share]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share %.1f%% above %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS SLVT share %.1f%% (at most %.0f%%)" $share $limit_pct]
