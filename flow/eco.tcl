# ECO round on the routed database: repair of what extraction shows, then incremental routing
source flow/setup.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set_routing

# Parasitics extracted from the routed database
read_spef -corner ss $build_dir/route.spef
read_spef -corner ff $build_dir/route.spef
set setup_slack [sta::worst_slack -corner ss -max]
set hold_slack [sta::worst_slack -corner ff -min]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" $setup_slack $hold_slack]

# Repair only what fails
if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Late clocks for gates whose enable misses setup
  # A gate enabled from an input port has its clock well ahead of the flops'
  # mean, which the port budget counts from. A BUFx4 in front of its clock
  # pin moves the gate and its own flops later, which their input paths
  # also welcome; at most three rounds.
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set late {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set enable [get_pins [$inst getName]/ENA]
      if {[get_property $enable slack_max] < 0} {
        lappend late $inst
      }
    }
    foreach inst $late {
      set clock_pin [get_pins [$inst getName]/CLK]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $clock_pin \
        -buffer_name eco_clock_delay_$added -net_name eco_clock_delay
      incr added
    }
  }
  puts "ECO: $added clock delay buffers"

  repair_timing -setup -repair_tns 100
  # Hold repair stops at its buffer limit (RSZ-0060) rather than flood the
  # routed design; what it leaves is reported and judged at sign-off.
  if {[catch {repair_timing -hold -hold_margin 2} message]} {
    puts "ECO: hold repair stopped: $message"
  }
  repair_timing -setup -repair_tns 100
  detailed_placement

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "ECO: $touched nets to route again"
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
} else {
  puts "ECO: nothing to repair"
}
write_db $build_dir/eco.odb
