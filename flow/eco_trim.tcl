# Second ECO round ("trim") on the ECO's routed database: the clock moves
# that bring port registers back within the port budget's window of the
# clock's mean arrival, and repair of what the ECO's own routing left, all
# judged on the parasitics extracted from that routing (eco.spef).
# route_trim.tcl routes the nets that this round touches.
#
# Why a second round: the first ECO (eco.tcl) times the nets that it
# changes without wires (EST-0027: no estimated parasitics), and their
# routes then differ. On flow-15 it read +15.0 ps setup and +10.0 ps hold,
# and the routed database read -14.9 and -8.4 ps; the setup path ran
# through a 25-load net that the round had touched (a resized buffer) and
# whose new route added 30 ps. Here the untouched nets keep the extracted
# parasitics and the nets that the round changes get placement estimates.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage eco later
set block [ord::get_db_block]
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set_routing

read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
read_constraints
# Nets that change from here on are estimated from placement, not left bare.
est::set_parasitics_src placement

proc report_state {label} {
  puts [format "TRIM %s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps at FF (TNS %.1f), %d slew violations" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min] [sta::max_slew_violation_count]]
}
report_state "routed ECO database"

# ---------------------------------------------------------------------------
# The clock tree of clk, as the database holds it
# ---------------------------------------------------------------------------
# Each cell of the tree (buffer, inverter, clock gate) and each register
# clock pin is a node: its input iterm, the cell that drives it and, for a
# tree cell, the nodes that it drives.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc output_of {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
}
proc read_tree {} {
  global block tree_parent tree_children tree_input tree_sinks
  array unset tree_parent; array unset tree_children; array unset tree_input
  set tree_sinks {}
  set nets [list [list [[$block findBTerm clk] getNet] ""]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set tree_parent($name) $driver
      set tree_input($name) $iterm
      lappend tree_children($driver) $name
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        lappend nets [list [[output_of $inst] getNet] $name]
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend tree_sinks $name
      }
    }
  }
}
proc subtree_registers {name} {
  global tree_children tree_sinks
  if {![info exists tree_children($name)]} {
    return [expr {$name in $tree_sinks ? [list $name] : {}}]
  }
  set out {}
  foreach child $tree_children($name) { lappend out {*}[subtree_registers $child] }
  return $out
}
proc arrival {pin_name} {
  set a [get_property [get_pins $pin_name] arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} { error "no clock arrival at $pin_name" }
  return $a
}

# Registers on port paths: those that capture from a data input and those
# that launch to a data output (clocks, resets and the scan ports, which the
# functional mode holds or leaves unconstrained, aside), traced through the
# logic between them in the database.
proc sequential {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] ||
                [string match DLL* $master] || [string match DHL* $master] || [string match fakeram* $master]}]
}
proc port_registers {} {
  global block
  set skip {clk rst_n reg_clk reg_rst_n scan_en scan_mode}
  set regs {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $skip || [string match scan_in* $name] || [string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
  }
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[sequential $master]} {
        if {![string match ICG* $master] && ![string match fakeram* $master]} { dict set regs [$inst getName] 1 }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[sequential $master]} {
        if {![string match ICG* $master] && ![string match fakeram* $master]} { dict set regs [$inst getName] 1 }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend backward [$in getNet] }
      }
    }
  }
  return $regs
}

# Port register offsets from the mean clock arrival at the clk registers
# The flow times with the SDC's 5% late derate, and sign-off's arrivals
# (without it) read 6.5 to 8.2% below the flow's on flow-15's final
# database: a flow offset of 47.3 ps is sign-off's 44.45 ps at most. The
# moves act beyond 40 ps (37.5 ps at sign-off at the least) and aim for
# offsets within 28 ps.
set window 28.0
set trigger 40.0
proc offsets {} {
  global tree_sinks port_regs mean
  set total 0.0
  foreach reg $tree_sinks { set total [expr {$total + [arrival $reg/CLK]}] }
  set mean [expr {$total / [llength $tree_sinks]}]
  set off {}
  foreach reg $tree_sinks {
    if {[dict exists $port_regs $reg]} {
      dict set off $reg [expr {[arrival $reg/CLK] - $mean}]
    }
  }
  return $off
}
proc report_offsets {label off} {
  global trigger
  set worst 0.0; set worst_reg ""; set beyond 0
  dict for {reg o} $off {
    if {abs($o) > abs($worst)} { set worst $o; set worst_reg $reg }
    if {abs($o) > $trigger} { incr beyond }
  }
  puts [format "TRIM %s: %d port registers, worst offset %+.1f ps (%s), %d beyond %.0f ps" \
    $label [dict size $off] $worst $worst_reg $beyond $trigger]
}

read_tree
set port_regs [port_registers]
set offset [offsets]
puts [format "TRIM: %d clk registers, mean arrival %.1f ps at SS" [llength $tree_sinks] $mean]
report_offsets "port registers before the clock moves" $offset

# Each cell's master, place and nets, so that the changed ones can be found
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The clock moves and the removal of hold buffers are made before the
# incremental global-route session opens (inside it, remove_buffers stopped
# with GRT-0703, the router holding no segments for the nets that it
# merges, and an insert_buffer on a clock pin ended the process on
# flow-10); the nets that they change are then reconnected inside the
# session, so that the router routes them afresh.

# ---------------------------------------------------------------------------
# Late port registers: hang their branch higher up the tree
# ---------------------------------------------------------------------------
# For a port register beyond the trigger, the highest node above it whose
# port registers are all beyond the trigger (so that none that is in the
# window is moved with them) and that carries at most 16 other registers is
# taken off its net and joined to the net one, two or three levels up; the
# fewest levels that bring every port register below it within the window,
# judged by the arrivals on those nets, are used. flow-15: the two fill pin
# gates of g_pin[6] and the fill valid flops sat behind a chain of the tree
# builder's delay buffers, 71 to 74 ps after the mean at sign-off.
set rehung {}
set changed_nets {}
set ordered [lsort -stride 2 -index 1 -real -decreasing $offset]
foreach {reg off} $ordered {
  if {$off <= $trigger} break
  if {[dict exists $rehung $reg]} continue
  # Candidates from the top down
  set chain {}
  set node $reg
  while {$node ne ""} {
    lappend chain $node
    set node $tree_parent($node)
  }
  set done 0
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && !$done} {incr i -1} {
    set node [lindex $chain $i]
    if {$tree_parent($node) eq ""} continue
    set regs [subtree_registers $node]
    set ports {}
    set others 0
    set all_late 1
    foreach r $regs {
      if {[dict exists $offset $r]} {
        lappend ports $r
        if {[dict get $offset $r] <= $trigger} { set all_late 0 }
      } else {
        incr others
      }
    }
    if {!$all_late || $others > 16 || ![llength $ports]} continue
    set here [arrival [pin_name $tree_input($node)]]
    set up $tree_parent($node)
    for {set k 1} {$k <= 3 && $up ne "" && $tree_parent($up) ne ""} {incr k} {
      # Only buffers are passed: a clock gate or an inverter above the node
      # stays between it and the root. On flow-18 the classify pin valid
      # register, the only load of its gate, was hung on the gate's own clock
      # net, which bypassed the gate and left its output without a load
      # (detailed routing then stopped with DRT-0222).
      if {![string match BUF* [[[$block findInst $up] getMaster] getName]]} break
      set target_iterm $tree_input($up)
      set shift [expr {$here - [arrival [pin_name $target_iterm]]}]
      set fits 1
      foreach r $ports {
        set o [expr {[dict get $offset $r] - $shift}]
        if {abs($o) > $window} { set fits 0; break }
      }
      if {$fits} {
        set iterm $tree_input($node)
        set old_net [$iterm getNet]
        set new_net [$target_iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
        dict set changed_nets [$old_net getName] 1
        dict set changed_nets [$new_net getName] 1
        foreach r $ports { dict set rehung $r 1 }
        puts [format "TRIM: %s (%d port registers, %d others, worst %+.1f ps) moved %d level(s) up to %s: %.1f ps earlier" \
          $node [llength $ports] $others $off $k [$new_net getName] $shift]
        set done 1
        break
      }
      set up $tree_parent($up)
    }
  }
  if {!$done} { puts [format "TRIM: no move for %s (%+.1f ps)" $reg $off] }
}

# ---------------------------------------------------------------------------
# Early port registers: a buffer in front of their clock pins
# ---------------------------------------------------------------------------
# Early port registers on one net share one BUFx4 placed at their centre;
# on flow-15's database it delays a leaf's loads by 25 to 30 ps at SS.
set early {}
dict for {reg off} $offset {
  if {$off < -$trigger} {
    dict lappend early [[$tree_input($reg) getNet] getName] $reg
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delayed 0
dict for {net_name regs} $early {
  set net [$block findNet $net_name]
  set x 0; set y 0
  foreach reg $regs {
    lassign [[$block findInst $reg] getLocation] rx ry
    set x [expr {$x + $rx}]; set y [expr {$y + $ry}]
  }
  set x [expr {$x / [llength $regs]}]; set y [expr {$y / [llength $regs]}]
  set buffer [odb::dbInst_create $block $buffer_master trim_clock_delay_$delayed]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block trim_clock_delay_net_$delayed]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach reg $regs {
    set iterm [[$block findInst $reg] findITerm CLK]
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set changed_nets $net_name 1
  dict set changed_nets [$new_net getName] 1
  puts "TRIM: trim_clock_delay_$delayed ahead of [llength $regs] early port registers on $net_name: $regs"
  incr delayed
}
global_connect

# The changed clock nets keep parts of their extracted parasitics or none,
# so the offsets below are an estimate; the routed database decides.
read_tree
set offset [offsets]
report_offsets "port registers after the clock moves (estimate)" $offset
report_state "after the clock moves"

# ---------------------------------------------------------------------------
# Hold buffers that the late clocks needed
# ---------------------------------------------------------------------------
# A port register that now captures earlier has its input path's setup
# slack shrunk by the move and its hold slack grown: the hold buffers in
# front of its data pin (a chain of hold* buffers, each with one load) are
# removed from the register backwards while setup is short of 15 ps and the
# hold slack at FF keeps 10 ps over the buffers taken out.
proc data_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set loads 0
  set driver ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver [$it getInst] } else { incr loads }
  }
  if {$loads != 1 || [llength [$net getBTerms]]} { return "" }
  return $driver
}
proc pin_delay {inst side} {
  set name [$inst getName]
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  if {$side eq "max"} {
    return [expr {max([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise],
                      [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall])}]
  }
  return [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                    [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
}
set trimmed {}
dict for {reg flag} $rehung {
  set d_pin [get_pins $reg/D]
  set setup [get_property $d_pin slack_max]
  set hold [get_property $d_pin slack_min]
  if {$setup >= 15.0} continue
  set need [expr {15.0 - $setup}]
  set room [expr {$hold - 10.0}]
  set gained 0.0
  set inst [data_driver [[$block findInst $reg] findITerm D]]
  while {$inst ne "" && $gained < $need} {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    set fast [pin_delay $inst min]
    if {$fast > $room} break
    set room [expr {$room - $fast}]
    set gained [expr {$gained + [pin_delay $inst max]}]
    lappend trimmed [$inst getName]
    set inst [data_driver [$inst findITerm A]]
  }
  puts [format "TRIM: %s setup %.1f ps, hold %.1f ps: %.1f ps of hold buffers out" $reg $setup $hold $gained]
}
if {[llength $trimmed]} {
  # remove_buffers with no names removes every buffer: the list is never empty here.
  remove_buffers {*}$trimmed
}
puts "TRIM: [llength $trimmed] hold buffers removed"
report_state "after the hold buffers"

# ---------------------------------------------------------------------------
# Enable drivers beside their clock gates
# ---------------------------------------------------------------------------
# A clock gate's enable is checked at its clock pin, which sits ahead of its
# flops' mean, and an enable formed from an input port has only the port's
# budget. On flow-18 the AO21 that forms the classify pin gate's enable from
# bg_valid stood 49 um (x plus y) from the gate, pulled there by its two
# inputs from the core: its output took 17.6 fF, the enable's transition was
# 113 ps, the gate's setup time 96 ps, and the enable missed setup by 21 ps
# in the ECO's estimate, with 87 ps and more of slack on the other inputs.
# The driver of an enable that misses setup, when it drives nothing else
# and stands more than 10 um from its gate, moves beside the gate, and the
# legalizer after repair finds its site.
set moved_drivers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack >= 0} continue
  set net [[$inst findITerm ENA] getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
  if {$distance <= [ord::microns_to_dbu 10]} continue
  $driver setLocation $gate_x $gate_y
  dict set moved_drivers [$driver getName] 1
  puts [format "TRIM: enable driver %s of %s (%.1f ps) moved %.1f um to its gate" [$driver getName] \
    [$inst getName] $slack [ord::dbu_to_microns $distance]]
}
puts "TRIM: [dict size $moved_drivers] enable drivers moved to their gates"

# Nets changed so far: those of changed cells and of removed ones, and the
# clock nets that lost or gained a pin
proc changed_since {before} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net_name 1 }
    }
  }
  return $nets
}
set early_nets [dict merge $changed_nets [changed_since $before]]
remove_fillers
global_route -start_incremental
set reconnected 0
dict for {name flag} $early_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      incr reconnected
      break
    }
  }
}
puts "TRIM: $reconnected nets changed before the session reconnected inside it"

# ---------------------------------------------------------------------------
# Repair on the extracted parasitics, as in the first round
# ---------------------------------------------------------------------------
# Setup repair sizes, swaps Vt and swaps pins only (see eco.tcl), with the
# margin of 15 ps; hold repair inserts buffers with 10 ps. It removes no
# buffer: inside the session that stopped it with GRT-0703 on flow-15's
# database, as remove_buffers had.
set setup_repair {repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal}
foreach step [list {repair_design -slew_margin 15} $setup_repair {repair_timing -hold -hold_margin 10} $setup_repair] {
  if {[catch $step message]} {
    puts "TRIM: '$step' stopped: $message"
  }
}
report_state "after repair (estimate)"

# Only new and changed cells move (see eco.tcl), and the enable drivers
# moved above.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      ![dict exists $moved_drivers $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of the cells that were added, changed, moved or connected anew, the
# clock nets that lost or gained a pin, and the nets of removed cells
set touched $changed_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name 1
    }
  }
}
puts "TRIM: [dict size $touched] nets touched"
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "TRIM: wires of $destroyed touched nets removed"

# Access points first, then the session's global routes (see eco.tcl).
pin_access
global_route -end_incremental -congestion_report_file $build_dir/reports/trim.congestion.rpt

# A touched net that the session left without guides gets the guides of a
# local net (see eco.tcl): M1 to M3 over the gcells around its pins. On
# flow-15's database the session left the net of one of the new clock delay
# buffers so. A net whose pins lie more than 10 um apart fails the stage.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
proc grid_below {grid value} {
  set below [lindex $grid 0]
  foreach line $grid {
    if {$line > $value} break
    set below $line
  }
  return $below
}
proc grid_above {grid value} {
  foreach line $grid {
    if {$line >= $value} { return $line }
  }
  return [lindex $grid end]
}
set tech [[ord::get_db] getTech]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 - $x0 > [ord::microns_to_dbu 10] || $y1 - $y0 > [ord::microns_to_dbu 10]} {
    puts "TRIM: FAIL net [$net getName] has no guides and spans more than 10 um"
    exit 1
  }
  set box [odb::new_Rect [grid_below $grid_x $x0] [grid_below $grid_y $y0] \
    [grid_above $grid_x $x1] [grid_above $grid_y $y1]]
  foreach {layer via_layer} {M1 M2 M2 M1 M2 M3 M3 M2} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
    if {$layer ne "M3"} { $guide setIsConnectedToTerm 1 }
  }
  puts "TRIM: local guides for [$net getName]"
  incr guided
}
puts "TRIM: $guided nets without guides given local guides"
check_placement
write_db $build_dir/trim_repaired.odb
