# Session setup shared by the OpenROAD stages
source flow/config.tcl
set_thread_count $thread_count

# Corners
define_corners ss ff
foreach lib [concat [cell_libs SS $timing_flavours] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [cell_libs FF $timing_flavours] $macro_libs] {
  read_liberty -corner ff $lib
}

# Open a stage's database with its wire parasitics and constraints
# The port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival), which the SDC picks as it is read, from the parasitics
# that the session has then. flow-12's stages read it before any: the
# register was picked on wire-less latencies, and the final report read the
# fill gate enables at -132.3 ps where sign-off, which reads the SDC after
# the SPEF, read -38.4 ps. With "placement" the placement estimate comes
# first; with "later" the stage reads the constraints itself once its
# parasitics are in (global routes or extraction), since OpenSTA can't
# replace an input delay that has a reference pin.
proc open_stage {name {parasitics placement}} {
  global build_dir dont_use_cells
  read_db $build_dir/$name.odb
  set_parasitics
  set_dont_use $dont_use_cells
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
    read_constraints
  } elseif {$parasitics ne "later"} {
    error "open_stage: parasitics must be placement or later, not $parasitics"
  }
}

# The functional constraints as the flow uses them
proc read_constraints {} {
  read_sdc constraints/func.sdc

  # The flow leaves the scan enable free, so that scan paths get hold repair.
  # In func the enable is static and in shift its paths have the 10 ns period,
  # so they get about that here; sign-off judges them in the shift mode.
  unset_case_analysis [get_ports scan_en]
  set_max_delay [expr {11 * 889}] -from [get_ports scan_en]
}

# Layer parasitics for estimates
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Clock nets are routed on M4 and above; the kit's clock estimate is near M2's.
  set_wire_rc -clock -layer M5

  # M8 and M9 carry no resistance in the kit; the extraction rules' values let
  # the grid be analysed.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Routing layers and the global router's capacity
proc set_routing {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

# Timing, area and threshold-flavour figures of a stage, into reports/NAME.*
proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name
  file mkdir $build_dir/reports

  report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report.setup.rpt
  report_checks -path_delay max -scenes ss -group_path_count 500 -format end > $report.setup_ends.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
  with_output_to_variable problems { check_setup -verbose }
  set file [open $report.check_setup.rpt w]
  puts -nonewline $file $problems
  close $file

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  set cell_area 0.0
  set cells 0
  set buffers 0
  set macros 0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }

  set file [open $report.metrics w]
  puts $file [format "setup_wns_ss_ps %.1f" [sta::worst_slack -corner ss -max]]
  puts $file [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -corner ss -max]]
  puts $file [format "hold_wns_ff_ps %.1f" [sta::worst_slack -corner ff -min]]
  puts $file [format "hold_tns_ff_ps %.1f" [sta::total_negative_slack -corner ff -min]]
  puts $file [format "utilization_pct %.1f" [expr {100 * $used / $core_area}]]
  puts $file [format "core_area_um2 %.1f" $core_area]
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file "cells $cells"
  puts $file "buffers $buffers"
  puts $file "macros $macros"
  dict for {flavour count} $flavours {
    puts $file [format "cells_%s_pct %.1f" $flavour [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $file
  puts [exec cat $report.metrics]
}
