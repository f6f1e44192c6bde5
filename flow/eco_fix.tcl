# Last ECO round ("fix") on the threshold-flavour stage's database, timed on
# the trim round's extracted parasitics (the flavour swaps change no wire):
# the few misses that the earlier rounds leave, each mended where it arises.
# route_fix.tcl routes the nets that this round touches.
#
# On flow-18's database sign-off read these misses, and this stage's timing
# reads them alike (setup -7.7 ps against sign-off's -8.3, slew 323.6 ps at
# FF on the same pins):
# - a 75-load net of repair buffers spans 42 um of one row; its route gave
#   its far loads 95 ps of wire delay and 323 ps of slew at FF, and the
#   worst of them missed setup;
# - a leaf of the foreground clock came out of the trim round's routing
#   56 ps after the clock's mean, beyond the port budget's window;
# - a queue entry leaf buffer stands at one corner of its 35 loads, and its
#   far loads' clock slew read 80.2 ps at TT against 60 (and the port
#   register tree's buffer above the ready flops drives loads 111 um apart);
# - the enable of fill pin gate 15 runs 93 um from the fill-valid logic and
#   missed setup at the gate by 5 ps.
# On flow-21's database (the same RTL and flow from a clean checkout, whose
# detailed routing came out otherwise) two late port registers could not
# be hung directly: a foreground write data flop 57.9 ps after the mean,
# whose scan-in pin had 38.9 ps of setup slack for a step of 37.8 ps, and
# the classify valid flop at 49.1 ps, whose one-flop gate at a smaller
# size did not bring it within the window and whose whole step of 76.7 ps
# exceeded its 71.3 ps of slack. Such a branch is hung through a buffer.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage vt later
set block [ord::get_db_block]
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set_routing

read_spef -corner ss $build_dir/trim.spef
read_spef -corner ff $build_dir/trim.spef
read_constraints
# Nets that change from here on are estimated from placement, not left bare.
est::set_parasitics_src placement
source flow/clock_ports.tcl

proc report_state {label} {
  puts [format "FIX %s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps at FF (TNS %.1f), %d slew violations" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min] [sta::max_slew_violation_count]]
}
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
report_state "flavour stage's database"

# Each cell's master, place and nets, to find what this round changed
proc snapshot_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
proc snapshot {} {
  global block
  set state {}
  foreach inst [$block getInsts] { dict set state [$inst getName] [snapshot_of $inst] }
  return $state
}
set before [snapshot]
# Nets whose pins change without a cell changing (a clock pin moved to
# another net, a new buffer's input)
set changed_nets {}

# ---------------------------------------------------------------------------
# Late port registers: their branch hung on the net above
# ---------------------------------------------------------------------------
# On flow-18's database the flow's offsets of the port registers were
# within 2 ps of sign-off's (the late derate scales the mean as well), so
# a register beyond 44 ps here is near sign-off's window of 44.45 ps. The
# highest branch above
# such a register (through buffers and clock gates) whose port registers
# are all beyond 32 ps and that has at most 16 other registers is joined
# to the input net of the buffer above it, if the arrival there brings them
# all within 32 ps (12 ps inside sign-off's window) and every data pin and
# gate enable in the branch keeps 3 ps of setup slack once its clock comes
# that much earlier.
set trigger 44.0
set window 32.0
proc subtree_nodes {name} {
  global tree_children
  set out [list $name]
  if {[info exists tree_children($name)]} {
    foreach child $tree_children($name) { lappend out {*}[subtree_nodes $child] }
  }
  return $out
}
proc is_master {name pattern} {
  global block
  return [string match $pattern [[[$block findInst $name] getMaster] getName]]
}
read_tree
set port_regs [port_registers]
set offset [offsets]
puts [format "FIX: %d clk registers, mean arrival %.1f ps at SS" [llength $tree_sinks] $mean]
report_offsets "FIX port registers before the clock moves" $offset
set hung {}
# A clock gate's sizes, smallest first
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc branch_fits {regs shift {limit ""}} {
  global offset window
  if {$limit eq ""} { set limit $window }
  foreach r $regs {
    if {[dict exists $offset $r] && abs([dict get $offset $r] - $shift) > $limit} { return 0 }
  }
  return 1
}
# Least setup slack of a branch's data pins and gate enables
proc branch_least {branch regs} {
  global block
  set least 1e9
  foreach n [subtree_nodes $branch] {
    if {[is_master $n ICG*]} {
      set least [expr {min($least, [get_property [get_pins $n/ENA] slack_max])}]
    } elseif {$n in $regs} {
      foreach pin {D SI} {
        if {[[$block findInst $n] findITerm $pin] ne "NULL"} {
          set least [expr {min($least, [get_property [get_pins $n/$pin] slack_max])}]
        }
      }
    }
  }
  return $least
}
# A branch hung through a buffer: the buffers tried, fastest flavour first
set hang_masters {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set hang_window 40.0
set hang_buffers 0
foreach {reg off} [lsort -stride 2 -index 1 -real -decreasing $offset] {
  if {$off <= $trigger} break
  if {[dict exists $hung $reg]} continue
  # A register behind a clock gate of four registers or fewer: the gate's
  # smallest size that brings them within the window, if that is smaller
  # than its own (flow-18: the classify control gate, an ICGx5 with one
  # register, took 48 ps; as ICGx1 34 ps).
  set gate $tree_parent($reg)
  if {[is_master $gate ICG*] && [llength [subtree_registers $gate]] <= 4} {
    set inst [$block findInst $gate]
    set own [[$inst getMaster] getName]
    set regs [subtree_registers $gate]
    set before_arrival [arrival $reg/CLK]
    set done 0
    foreach size $gate_sizes {
      if {$size eq $own} break
      $inst swapMaster [[ord::get_db] findMaster $size]
      set shift [expr {$before_arrival - [arrival $reg/CLK]}]
      if {[branch_fits $regs $shift] && [get_property [get_pins $gate/ENA] slack_max] >= 10.0} {
        puts [format "FIX: clock gate %s of %s (%+.1f ps) %s to %s: %.1f ps earlier" $gate $reg $off $own $size $shift]
        foreach r $regs { dict set hung $r 1 }
        set done 1
        break
      }
    }
    if {$done} continue
    $inst swapMaster [[ord::get_db] findMaster $own]
  }
  # Candidate branches from the register up
  set chain [list $reg]
  set node $tree_parent($reg)
  while {$node ne "" && ([is_master $node BUF*] || [is_master $node ICG*])} {
    set others 0
    set late 1
    foreach r [subtree_registers $node] {
      if {![dict exists $offset $r]} { incr others } elseif {[dict get $offset $r] <= $window} { set late 0 }
    }
    if {!$late || $others > 16} break
    lappend chain $node
    set node $tree_parent($node)
  }
  # The highest that fits, from the top down
  set done 0
  foreach branch [lreverse $chain] {
    set above $tree_parent($branch)
    if {$above eq "" || ![is_master $above BUF*] || $tree_parent($above) eq ""} continue
    set target $tree_input($above)
    set shift [expr {[arrival [pin_name $tree_input($branch)]] - [arrival [pin_name $target]]}]
    set regs [subtree_registers $branch]
    set least [branch_least $branch $regs]
    if {![branch_fits $regs $shift] || $least - $shift < 3.0} {
      puts [format "FIX: %s of %s (%+.1f ps) not hung: %.1f ps earlier, least setup slack %.1f ps" \
        $branch $reg $off $shift $least]
      continue
    }
    set iterm $tree_input($branch)
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$target getNet]
    dict set changed_nets [[$target getNet] getName] 1
    foreach r $regs { dict set hung $r 1 }
    puts [format "FIX: %s (%d registers, worst %+.1f ps, least setup slack %.1f ps) hung on %s: %.1f ps earlier" \
      $branch [llength $regs] $off $least [[$target getNet] getName] $shift]
    set done 1
    break
  }
  # Where no branch can be hung directly, because the whole step would take
  # more setup slack than the branch has, a branch is hung through a buffer
  # on the same net: its delay takes back part of the step. The branches
  # are tried from the register up, the smallest step first, since a try
  # that fails leaves the net above on placement estimates for the rest of
  # this round. Of the buffers that leave 3 ps of setup slack, timed again
  # with the buffer in place, and bring the branch's port registers within
  # 40 ps (4 ps inside sign-off's window), the one that brings the register
  # nearest the mean stays.
  if {!$done} {
    foreach branch $chain {
      set above $tree_parent($branch)
      if {$above eq "" || ![is_master $above BUF*] || $tree_parent($above) eq ""} continue
      set target_net [[$tree_input($above) getNet] getName]
      set regs [subtree_registers $branch]
      set least [branch_least $branch $regs]
      set iterm $tree_input($branch)
      set old_net [$iterm getNet]
      set before_arrival [arrival $reg/CLK]
      set name fix_hang_$hang_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hang_masters 0]] $name]
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set hang_net [odb::dbNet_create $block fix_hang_net_$hang_buffers]
      $hang_net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $target_net]
      [$buffer findITerm Y] connect $hang_net
      $iterm disconnect
      $iterm connect $hang_net
      set best ""
      set best_left 1e9
      set tried {}
      foreach master $hang_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set shift [expr {$before_arrival - [arrival $reg/CLK]}]
        set left [expr {abs($off - $shift)}]
        # The slack is timed again: the common clock path gets shorter, so
        # the step takes more slack than its own size.
        set slack [branch_least $branch $regs]
        lappend tried [format "%s %.1f/%.1f" [string map {_ASAP7_75t_ _} $master] $shift $slack]
        if {[branch_fits $regs $shift $hang_window] && $slack >= 3.0 && $left < $best_left} {
          set best $master
          set best_shift $shift
          set best_left $left
        }
      }
      if {$best eq ""} {
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $hang_net
        puts [format "FIX: %s of %s (%+.1f ps) not hung through a buffer on %s (ps earlier/slack: %s)" \
          $branch $reg $off $target_net [join $tried ", "]]
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      dict set changed_nets [$old_net getName] 1
      dict set changed_nets $target_net 1
      dict set changed_nets [$hang_net getName] 1
      foreach r $regs { dict set hung $r 1 }
      puts [format "FIX: %s (%d registers, worst %+.1f ps, least setup slack %.1f ps) hung through %s %s on %s: %.1f ps earlier" \
        $branch [llength $regs] $off $least $best $name $target_net $best_shift]
      incr hang_buffers
      set done 1
      break
    }
  }
  if {!$done} { puts [format "FIX: no move for %s (%+.1f ps)" $reg $off] }
}

# ---------------------------------------------------------------------------
# Clock gates whose enable misses setup, ahead of early port registers
# ---------------------------------------------------------------------------
# A gate whose enable misses setup and whose registers are all port
# registers earlier than 15 ps before the mean gets a BUFx4 in front of
# its clock pin: the gate's check and its registers come later together
# (flow-18: fill pin gate 15 and its copy, -4.4 ps at the enable, ahead of
# port registers 26 ps early).
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {$slack >= 0.0 || ![info exists tree_input($name)]} continue
  set regs [subtree_registers $name]
  set early [llength $regs]
  foreach r $regs {
    if {![dict exists $offset $r] || [dict get $offset $r] >= -15.0} { set early 0 }
  }
  if {!$early} {
    puts [format "FIX: gate %s (%.1f ps at its enable) has registers that are not early port registers" $name $slack]
    continue
  }
  set clock_iterm $tree_input($name)
  set net [$clock_iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master fix_gate_delay_$delayed]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block fix_gate_delay_net_$delayed]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $clock_iterm disconnect
  $clock_iterm connect $new_net
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$new_net getName] 1
  puts [format "FIX: fix_gate_delay_%d ahead of gate %s (%.1f ps at its enable, %d early port registers)" \
    $delayed $name $slack [llength $regs]]
  incr delayed
}

# ---------------------------------------------------------------------------
# Clock leaves with slow far loads: the buffer moved, or far registers buffered
# ---------------------------------------------------------------------------
# Sign-off's clock-pin slew limit is 60 ps at TT, at register clock pins;
# on flow-18 the TT slews were 0.90 of the SS ones here, so a buffer whose
# registers see over 62 ps at SS (56 ps at TT) is mended. If its loads
# spread over 60 um or less, it moves to the centre of their spread when it
# stands more than 5 um from it. Over a wider spread each register over
# 62 ps gets a BUFx4f (SLVT) beside its clock pin, which restores the edge
# for about 15 ps of delay (flow-19: the port register tree's buffer above
# the camera, background and fill ready flops, whose loads spread over
# 111 x 62 um, moved to the centre and gave the camera ready flop 95.7 ps
# at TT; sign-off read those flops 18.6, 8.9 and 2.2 ps after the mean at
# SS).
set moved {}
set sinks {}
foreach reg $tree_sinks { dict set sinks $reg 1 }
set edge_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set edge_buffers 0
foreach name [lsort [array names tree_children]] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[output_of $inst] getNet]
  set worst 0.0
  set slow {}
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $sinks [[$iterm getInst] getName]]} {
      set slew [get_property [iterm_pin $iterm] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 62.0} { lappend slow [list $iterm $slew] }
    }
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  if {$worst <= 62.0} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {max($x1 - $x0, $y1 - $y0) > [ord::microns_to_dbu 60]} {
    foreach pair $slow {
      lassign $pair iterm slew
      set reg [$iterm getInst]
      set buffer [odb::dbInst_create $block $edge_master fix_clock_edge_$edge_buffers]
      lassign [$reg getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set edge_net [odb::dbNet_create $block fix_clock_edge_net_$edge_buffers]
      $edge_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $edge_net
      $iterm disconnect
      $iterm connect $edge_net
      dict set changed_nets [$edge_net getName] 1
      puts [format "FIX: fix_clock_edge_%d beside %s (%.1f ps at SS on %s, %d loads over %.1f x %.1f um)" \
        $edge_buffers [$reg getName] $slew $name $loads [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
      incr edge_buffers
    }
    dict set changed_nets [$net getName] 1
    continue
  }
  set cx [expr {($x0 + $x1) / 2}]; set cy [expr {($y0 + $y1) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$distance <= [ord::microns_to_dbu 5]} {
    puts [format "FIX: clock buffer %s (%.1f ps at its registers) already stands at their loads' centre" $name $worst]
    continue
  }
  $inst setLocation $cx $cy
  dict set moved $name 1
  puts [format "FIX: clock buffer %s (%.1f ps at its registers, %d loads) moved %.1f um to their centre" \
    $name $worst $loads [um $distance]]
}
puts "FIX: [dict size $moved] clock buffers moved, $edge_buffers clock edge buffers"
global_connect
report_state "after the clock moves"
report_checks -path_delay max -corner ss -group_path_count 6 -format end
report_checks -path_delay min -corner ff -group_path_count 6 -format end
read_tree
set offset [offsets]
report_offsets "FIX port registers after the clock moves (estimate)" $offset

# ---------------------------------------------------------------------------
# Repair of what is left, inside the incremental global-route session
# ---------------------------------------------------------------------------
# Hold repair inserts buffers with 5 ps; slew repair runs only if a
# violation is left. There is no setup repair: on flow-18's database it
# turned the fill pin gates' -4.4 ps into -14.7 ps of estimate, the
# placement estimate of each net that it changed reading worse than the
# extracted parasitics that it replaced.
proc changed_cells {before} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [snapshot_of $inst]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend names $name }
  }
  return $names
}
remove_fillers
global_route -start_incremental
set reconnected 0
dict for {name flag} $changed_nets {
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
puts "FIX: $reconnected changed nets reconnected inside the session"

# ---------------------------------------------------------------------------
# Wide nets whose far loads the wire slows: loads split among buffers
# ---------------------------------------------------------------------------
# A signal net of 20 loads or more that has a load with over 300 ps of
# slew (the limit is 320 ps at FF), or a load that misses the setup margin
# of 10 ps behind over 40 ps of wire, gets its loads split by halving the
# longer side of their spread until each group has 20 at most; each group
# gets a BUFx6f at its centre, driven by the net's driver. The buffers and
# their nets are made inside the incremental session: made before it, some
# of their nets got no guides from it.
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
proc split_groups {loads} {
  if {[llength $loads] <= 20} { return [list $loads] }
  set xs {}; set ys {}
  foreach load $loads { lassign $load iterm x y; lappend xs $x; lappend ys $y }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] < 21} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 20} continue
  set driver_arrival [get_property [iterm_pin $driver] arrival_max_fall]
  set reason ""
  foreach iterm $loads {
    set pin [iterm_pin $iterm]
    set slew [get_property $pin slew_max_fall]
    set slack [get_property $pin slack_max]
    set wire [expr {[get_property $pin arrival_max_fall] - $driver_arrival}]
    if {$slew > 300.0} {
      set reason [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
      break
    }
    if {$slack < 10.0 && $wire > 40.0} {
      set reason [format "setup %.1f ps behind %.1f ps of wire at %s" $slack $wire [get_full_name $pin]]
      break
    }
  }
  if {$reason eq ""} continue
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  set groups [split_groups $placed]
  foreach group $groups {
    set x 0; set y 0
    foreach load $group { set x [expr {$x + [lindex $load 1]}]; set y [expr {$y + [lindex $load 2]}] }
    set x [expr {$x / [llength $group]}]; set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $split_master fix_split_$split]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block fix_split_net_$split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    dict set changed_nets [$group_net getName] 1
    incr split
  }
  dict set changed_nets [$net getName] 1
  puts [format "FIX: net %s (%d loads; %s) split among %d buffers" [$net getName] [llength $loads] $reason [llength $groups]]
}
puts "FIX: $split split buffers"
report_state "after the splits"

set steps [list {repair_timing -hold -hold_margin 5}]
if {[sta::max_slew_violation_count] > 0} {
  set steps [linsert $steps 0 {repair_design -slew_margin 10}]
}
foreach step $steps {
  if {[catch $step message]} {
    puts "FIX: '$step' stopped: $message"
  }
}
report_state "after repair (estimate)"
report_checks -path_delay max -corner ss -group_path_count 6 -format end
report_checks -path_delay min -corner ff -group_path_count 6 -format end

# Only new, changed and moved cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [snapshot_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets touched: every net of a cell that was added, resized or moved; the
# nets that a cell left or joined (the loads of a split net keep their
# other nets' routes); the nets whose pins changed; the nets of removed cells
set touched $changed_nets
set changed [changed_cells $before]
foreach name $changed {
  set inst [$block findInst $name]
  set now [snapshot_of $inst]
  set whole [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]}]
  set old_nets [expr {$whole ? {} : [lindex [dict get $before $name] 3]}]
  foreach net_name [lindex $now 3] old_name [lrange [concat $old_nets [lrepeat [llength [lindex $now 3]] ""]] 0 [expr {[llength [lindex $now 3]] - 1}]] {
    if {$whole || $net_name ne $old_name} {
      foreach n [list $net_name $old_name] {
        if {$n eq ""} continue
        set net [$block findNet $n]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $n 1 }
      }
    }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name 1 }
  }
}
puts "FIX: [llength $changed] cells added, changed or moved; [dict size $touched] nets touched"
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
puts "FIX: wires of $destroyed touched nets removed"
pin_access
global_route -end_incremental -congestion_report_file $build_dir/reports/fix.congestion.rpt

source flow/local_guides.tcl
set touched_nets {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend touched_nets $net }
}
puts "FIX: [add_local_guides $touched_nets FIX] touched nets without guides given local guides"
check_placement
write_db $build_dir/fix_repaired.odb
