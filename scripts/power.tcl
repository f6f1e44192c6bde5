# Standard-cell power of the three workloads, from their simulated activity
source flow/config.tcl

set idle_limit_pct 15.0
set decomp_limit_pct 40.0

# Netlist, typical-corner Liberty, parasitics
# signoff reads power at the typical corner, and so do we.
set netlist $::env(NETLIST)
set vcd_dir $::env(VCD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs TT {RVT LVT SLVT}] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

if {$::env(SPEF) ne "none"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
}

# Each run must be clean and move what its workload says: both passes, decomposition
# alone, or nothing.
proc run_summary {log} {
  if {![file exists $log]} {
    return ""
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {POWER TRANSFERS camera (\d+) fill (\d+) layers (\d+) pixels (\d+)} $text -> camera fill layers pixels]
      || ![regexp {POWER ERRORS (\d+)} $text -> errors] || [regexp -line {^ERROR} $text]} {
    return ""
  }
  return [list $errors [expr {$camera > 0}] [expr {$fill > 0}] [expr {$layers > 0}] [expr {$pixels > 0}]]
}

set expected(workload) {0 1 1 1 1}
set expected(decomp) {0 1 0 1 0}
set expected(idle) {0 0 0 0 0}

# Power by workload, macros left out
set problems {}
set report [open $::env(REPORT) w]
puts $report [format "%-10s %10s %10s %10s %10s" run internal switching leakage total]
foreach workload {workload decomp idle} {
  set vcd $vcd_dir/$workload.vcd
  if {![file exists $vcd]} {
    puts "FAIL no activity file $vcd"
    exit 1
  }
  set summary [run_summary $vcd_dir/$workload.log]
  if {$summary ne $expected($workload)} {
    lappend problems "run $workload: errors and traffic (camera fill layers pixels) are {$summary}, expected {$expected($workload)}"
  }
  read_vcd -scope power_tb/bench/dut $vcd

  # Pins left to propagated activity would make the figure an estimate.
  report_activity_annotation > $vcd_dir/$workload.annotation
  set file [open $vcd_dir/$workload.annotation]
  set text [read $file]
  close $file
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]
      || $annotated < 0.95 * ($annotated + $unannotated)} {
    puts "FAIL run $workload: too few pins annotated from $vcd"
    exit 1
  }
  set result [sta::design_power [sta::cmd_scene]]
  set cells {}
  foreach column {0 1 2 3} {
    lappend cells [expr {1000.0 * ([lindex $result $column] - [lindex $result [expr {16 + $column}]] - [lindex $result [expr {20 + $column}]])}]
  }
  set power($workload) [lindex $cells 3]
  puts $report [format "%-10s %10.3f %10.3f %10.3f %10.3f" $workload {*}$cells]
}

# Ratios to full load
if {$power(workload) <= 0.0} {
  lappend problems "no full-load power"
} else {
  set idle_pct [expr {100.0 * $power(idle) / $power(workload)}]
  set decomp_pct [expr {100.0 * $power(decomp) / $power(workload)}]
  puts $report [format "idle %.1f%% of full load (at most %.0f%%), decomposition alone %.1f%% (at most %.0f%%)" \
    $idle_pct $idle_limit_pct $decomp_pct $decomp_limit_pct]
  if {$idle_pct > $idle_limit_pct} {
    lappend problems [format "idle at %.1f%% of full load" $idle_pct]
  }
  if {$decomp_pct > $decomp_limit_pct} {
    lappend problems [format "decomposition alone at %.1f%% of full load" $decomp_pct]
  }
}
puts $report "Standard cells only, in mW, at the typical corner."
puts $report "Netlist $netlist, parasitics $::env(SPEF), activity from $vcd_dir."
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$::env(SPEF) eq "none"} {
  lappend problems "no parasitics read, so these figures are for development only"
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts "PASS power ratios"
