# Clock balancing procedures shared by the clock stage and global routing
# The clock stage balances the gated groups on placement estimates; global
# routing measures them again on the global routes' parasitics and repeats
# the same moves (see flow/route_global.tcl). ::balance_parasitics names the
# estimate that a measurement after a move reads: placement or global_routing.
if {![info exists ::balance_parasitics]} { set ::balance_parasitics placement }

# Parasitics again after clock pins have moved. On the global routes, the
# moved nets are routed again in the open incremental session first.
proc refresh_parasitics {} {
  if {$::balance_parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
}

# Latest rising arrival of a pin at SS, and its clock
proc clock_arrival {pin} {
  set pins [get_pins $pin]
  with_output_to_variable report [list report_arrival -scene ss $pins]
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock arrival]} {
      return [list $clock $arrival]
    }
  }
  return {}
}

# Only buffers of the free-running tree serve as taps: a buffer behind a clock
# gate would stop its loads' clock whenever that gate is closed (flow-8's
# first tree hung seven SRAMs so, and sign-off's equivalence check caught
# it on flow-7's).
proc free_running {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
}
# Whether a clock input pin hangs on the free-running tree
proc free_running_pin {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set cell [$driver getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} { return 0 }
  return [free_running $cell]
}

# Tap nearest in arrival to the wanted one, with distance as a tie-break
proc pick_tap {taps wanted x y} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [$inst getLocation] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "NULL" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  return [$driver getInst]
}

# The gate above a flop's clock pin, or "" where the flop's clock is free-running
proc clock_gate_of {inst} {
  set cell [clock_driver [$inst findITerm CLK]]
  while {$cell ne "NULL"} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return $cell }
    if {![string match BUF* $master]} { return "" }
    set cell [clock_driver [$cell findITerm A]]
  }
  return ""
}

proc port_flops {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_|rst_n|reg_rst_n)} [get_full_name $port]]} continue
    lappend inputs $port
  }
  set insts {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[$path_end pin] instance]
    if {$inst ne "NULL"} {
      dict set insts [sta::sta_to_db_inst $inst] 1
    }
  }
  with_output_to_variable report [list report_checks -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint -format short]
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {$inst ne ""} {
        dict set insts [sta::sta_to_db_inst $inst] 1
      }
    }
  }
  set flops {}
  foreach inst [dict keys $insts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    lassign [clock_arrival $name/CLK] clock arrival
    if {$clock ne "clk"} continue
    lappend flops $inst
  }
  return $flops
}

proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    if {![free_running $inst]} continue
    lassign [clock_arrival [$inst getName]/Y] clock arrival
    if {$clock ne "clk"} continue
    lappend taps [list $inst $arrival]
  }
  return $taps
}

# Hang a clock input pin on a nearby free-running buffer whose arrival
# corrects the error. Within 40 um the pin takes the buffer's net directly,
# so that the new wire adds little delay or slew to the pin and to the
# buffer's other loads. Further out the pin gets a BUFx4 of its own beside
# it, and the tap is picked for the arrival less that buffer's delay.
# Returns the new buffer, 1 for a plain move, or 0.
proc rehang {iterm error taps radius} {
  set driver [clock_driver $iterm]
  if {$driver eq "NULL"} { return 0 }
  lassign [clock_arrival [$driver getName]/Y] clock now
  lassign [[$iterm getInst] getLocation] x y
  set near {}
  foreach tap $taps {
    lassign [[lindex $tap 0] getLocation] tap_x tap_y
    if {[ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] <= $radius} {
      lappend near $tap
    }
  }
  if {![llength $near]} { return 0 }
  set buffered [expr {$radius > 40.0}]
  set wanted [expr {$now - $error - ($buffered ? 22.0 : 0.0)}]
  set tap [pick_tap $near $wanted $x $y]
  set tap_net [[[lindex $tap 0] findITerm Y] getNet]
  if {$tap_net eq [$iterm getNet]} { return 0 }
  $iterm disconnect
  if {!$buffered} {
    $iterm connect $tap_net
    return 1
  }
  # The buffer is made in the database, as for the SRAM branches: the
  # resizer's insert_buffer stopped on the stale parasitics of the moved pin
  # (EST-0104).
  global rehang_buffers
  set block [ord::get_db_block]
  set name rehang_buffer_$rehang_buffers
  while {[$block findInst $name] ne "NULL"} {
    incr rehang_buffers
    set name rehang_buffer_$rehang_buffers
  }
  incr rehang_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  refresh_parasitics
  return $buffer
}
set rehang_buffers 0

# Where a group is aimed, in ps after the flops' mean
# The flops of a gate enabled from an input port (an ICGx5, which the clock
# stage makes of such gates alone) are aimed 15 ps late: the enable's budget
# counts from the mean and its setup check is at the gate's clock pin, so
# each ps that the gate comes later is a ps for the enable path (flow-13's
# clock stage read -20.3 ps there with the groups brought from the early
# side to 15 ps before the mean). 15 ps keeps them 29 ps inside the port
# skew limit of 44.45 ps.
proc group_target {flops} {
  set gate [clock_gate_of [lindex $flops 0]]
  if {$gate ne "" && [[$gate getMaster] getName] eq "ICGx5_ASAP7_75t_R"} {
    return 15.0
  }
  return 0.0
}

# Mean error of a group of flops against where it is aimed
proc group_error {flops mean} {
  set sum 0.0
  foreach inst $flops {
    lassign [clock_arrival [$inst getName]/CLK] clock arrival
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $flops] - $mean - [group_target $flops]}]
}

proc port_spread {flops mean} {
  set worst 0.0
  set over 0
  foreach inst $flops {
    lassign [clock_arrival [$inst getName]/CLK] clock arrival
    set error [expr {$arrival - $mean}]
    if {abs($error) > abs($worst)} { set worst $error }
    if {abs($error) > 44.45} { incr over }
  }
  return [list $over $worst]
}

# Groups to balance: the gates above port flops and the free-running port
# flops one by one (items), and every other gate on the free-running tree of
# clk (inner items). Returns both lists; each entry is a clock pin, its flops
# and the error limit in ps.
proc balance_groups {port_flop_list} {
  set block [ord::get_db_block]
  set gates {}
  set free_flops {}
  foreach inst $port_flop_list {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      lappend free_flops $inst
    } elseif {[free_running_pin [$gate findITerm CLK]]} {
      dict lappend gates [$gate getName] $inst
    }
  }
  puts [format "port flops on clk: %d (%d behind %d gates, %d free-running)" \
    [llength $port_flop_list] [expr {[llength $port_flop_list] - [llength $free_flops]}] \
    [dict size $gates] [llength $free_flops]]
  set items {}
  dict for {gate_name flops} $gates {
    lappend items [[$block findInst $gate_name] findITerm CLK] $flops 30.0
  }
  # Free-running port flops take part too: the builder hangs a few of them on
  # the shallow register tree, about 200 ps ahead of the mean (the port ready
  # flops in the test tree of flow-10's clock stage), and no tap choice made
  # for a gate moves them.
  foreach inst $free_flops {
    lappend items [$inst findITerm CLK] [list $inst] 30.0
  }
  # Every other gate on the free-running tree is balanced alike. The builder's
  # delay buffers left whole gated groups off the mean: on flow-10 the sampler
  # lane's stage-3 gate sat two delay buffers below its leaf and the stage-4
  # gate none, so fy_3 launched about 50 ps after value_round_4 captured, and
  # that path closed at -53.2 ps.
  set gate_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set gate [clock_gate_of $inst]
    if {$gate eq "" || [dict exists $gates [$gate getName]]} continue
    dict lappend gate_flops [$gate getName] $inst
  }
  set inner 0
  set inner_items {}
  dict for {gate_name flops} $gate_flops {
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    if {![free_running_pin $clock_pin]} continue
    lassign [clock_arrival [[lindex $flops 0] getName]/CLK] clock arrival
    if {$clock ne "clk"} continue
    lappend inner_items $clock_pin $flops 30.0
    incr inner
  }
  puts "gates balanced besides the port groups: $inner"
  return [list $items $inner_items]
}

# Four rounds of moves towards the mean; a move that leaves its group further
# off than before is taken back. With guard set, a round after which more
# port flops lie beyond 44.45 ps of the mean than before it is taken back
# whole, and the rounds stop: a kept move loads its tap, and on flow-13's
# first try at the clock stage the rounds within 80 um, each keeping one
# move, took the port flops beyond the limit from 84 to 207.
proc balance {items label radius {guard 0}} {
  global flop_arrival port_flop_list
  lassign [port_spread $port_flop_list $flop_arrival] over_before worst_before
  for {set round 0} {$round < 4} {incr round} {
    set taps [clock_taps]
    set moved {}
    foreach {iterm flops limit} $items {
      set error [group_error $flops $flop_arrival]
      # A group aimed off the mean is held within 15 ps of its aim and
      # brought onto it; the others are brought to within 15 ps of the
      # mean, not onto it, so that the moves stay small.
      set aimed [expr {[group_target $flops] != 0.0}]
      if {abs($error) <= ($aimed ? 15.0 : $limit)} continue
      set old_net [$iterm getNet]
      set correction [expr {$aimed ? $error : ($error > 0 ? $error - 15.0 : $error + 15.0)}]
      set result [rehang $iterm $correction $taps $radius]
      if {$result ne "0"} {
        lappend moved $iterm $flops $old_net $error $result
      }
    }
    refresh_parasitics
    set kept 0
    set worse {}
    foreach {iterm flops old_net old_error result} $moved {
      lappend worse [expr {abs([group_error $flops $flop_arrival]) > abs($old_error) - 5.0}]
    }
    foreach {iterm flops old_net old_error result} $moved is_worse $worse {
      if {$is_worse} {
        take_back $iterm $old_net $result
      } else {
        incr kept
      }
    }
    refresh_parasitics
    lassign [port_spread $port_flop_list $flop_arrival] over worst
    puts [format "%s within %.0f um, round %d (%d pins moved, %d kept): port flops %d beyond 44.45 ps, worst %.1f ps" \
      $label $radius $round [expr {[llength $moved] / 5}] $kept $over $worst]
    if {$guard && $kept > 0 && $over > $over_before} {
      foreach {iterm flops old_net old_error result} $moved is_worse $worse {
        if {!$is_worse} { take_back $iterm $old_net $result }
      }
      refresh_parasitics
      lassign [port_spread $port_flop_list $flop_arrival] over worst
      puts [format "%s within %.0f um, round %d taken back: port flops %d beyond 44.45 ps, worst %.1f ps" \
        $label $radius $round $over $worst]
      break
    }
    set over_before $over
    if {$kept == 0} break
  }
}

# A clock pin back on its old net, and the buffer of a buffered move removed
proc take_back {iterm old_net result} {
  $iterm disconnect
  $iterm connect $old_net
  if {$result ne "1"} {
    set buffer_net [[$result findITerm Y] getNet]
    odb::dbInst_destroy $result
    odb::dbNet_destroy $buffer_net
  }
}

# Mean arrival at the clk flops
proc flop_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    lassign [clock_arrival [$inst getName]/CLK] clock arrival
    if {$clock ne "clk"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}
