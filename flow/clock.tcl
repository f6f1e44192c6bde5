# Clock trees for clk and reg_clk, the SRAMs' early branch, and repair after the tree
source flow/setup.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]
source flow/clock_balance.tcl

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of the flops, so their clock pins are hung on the register tree after
# it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks $inst [$iterm getNet]
  $iterm disconnect
}

# Trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets

# Gates enabled from an input port drive their flops directly
# The port budget counts from the flops' mean arrival, and a gate's enable
# must meet setup at the gate's own clock pin. The builder hung each fill pin
# gate (ICGx1) above a tree of its own for its 32 flops, so the gate was
# clocked about 200 ps ahead of them and the enable from fill_valid missed
# setup by 38.4 ps at flow-12's sign-off. Such a gate becomes an ICGx5
# that drives its flops on one net, beside them, with the tree below it
# taken out (23 fF: 63 ps and a 74 ps transition at SS, 46 ps at TT, in the
# kit's Liberty); the balancing below then hangs its clock pin where its
# flops meet the mean. The ICGx5 keeps the ICGx1's 2.1 fF clock pin: a
# trial with ICGx8DC (5.6 fF) slowed the taps that the gates were hung on,
# and other port groups went up to 97 ps late. Gates with more than 48
# flops keep their trees.
proc port_gates {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_|rst_n|reg_rst_n)} [get_full_name $port]]} continue
    lappend inputs $port
  }
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/ENA]
    }
  }
  set gates {}
  foreach path_end [find_timing_paths -from $inputs -to $enables -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set gates [sta::sta_to_db_inst [[$path_end pin] instance]] 1
  }
  return [dict keys $gates]
}
# Flops that capture an input port
proc input_flops {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_|rst_n|reg_rst_n)} [get_full_name $port]]} continue
    lappend inputs $port
  }
  set flops {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[$path_end pin] instance]
    if {$inst ne "NULL"} { dict set flops [sta::sta_to_db_inst $inst] 1 }
  }
  return $flops
}
set captures [input_flops]
set direct_gates 0
set split_gates 0
foreach gate [port_gates] {
  set gclk [[$gate findITerm GCLK] getNet]
  set cells {}
  set flops {}
  set nets [list $gclk]
  set below {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend flops $cell
      } elseif {[string match BUF* $master]} {
        lappend cells $cell
        set out [[$cell findITerm Y] getNet]
        lappend below $out
        lappend nets $out
      } else {
        # the builder's load cells
        lappend cells $cell
      }
    }
  }
  if {[llength $flops] > 48 || ![llength $flops]} {
    puts "port gate [$gate getName]: [llength $flops] flops, tree kept"
    continue
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $below {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
  # Flops that capture no input port get a copy of the gate of their own
  # (same clock, enable and test enable). On flow-13 fill pin gate 0 drove
  # its 32 pin flops and the 16 flops of the beat counter, some 40 um away:
  # with 48 loads the gate was about 60 ps slower than the other pin gates,
  # so its clock pin sat about 90 ps earlier for the same flop arrival, and
  # its enable closed at -50.0 ps in the final report against -13.2 ps for
  # the next gate. The copy takes the counter's load and its distance off
  # the gate whose enable has the port's budget.
  # Each side is then cut into runs of at most 16 flops along its longer
  # extent, each run with a copy of the gate: on flow-13 an ICGx5 that
  # drove 32 pin flops gave them up to 63 ps of clock slew at TT against
  # sign-off's 60 ps, and each ps that the gate is slower puts its clock pin,
  # where the enable from the port is checked, a ps earlier.
  set captured {}
  set inner {}
  foreach flop $flops {
    if {[dict exists $captures $flop]} { lappend captured $flop } else { lappend inner $flop }
  }
  set runs {}
  foreach side [list $captured $inner] {
    set count [llength $side]
    if {!$count} continue
    set xs {}
    set ys {}
    foreach flop $side {
      set box [$flop getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx [lsort -integer $xs]
    set sy [lsort -integer $ys]
    set axis [expr {[lindex $sx end] - [lindex $sx 0] >= [lindex $sy end] - [lindex $sy 0] ? 0 : 1}]
    set keyed {}
    foreach flop $side x $xs y $ys {
      lappend keyed [list [expr {$axis ? $y : $x}] $flop]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set pieces [expr {($count + 15) / 16}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set first [expr {$piece * $count / $pieces}]
      set last [expr {($piece + 1) * $count / $pieces - 1}]
      set run {}
      foreach entry [lrange $keyed $first $last] { lappend run [lindex $entry 1] }
      lappend runs $run
    }
  }
  set groups [list $gate $gclk [lindex $runs 0]]
  set copies 0
  foreach run [lrange $runs 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gclk getName]_copy$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    $copy setPlacementStatus PLACED
    lappend groups $copy $copy_net $run
  }
  if {$copies} {
    puts [format "port gate %s: %d flops (%d capture an input port) on %d gates" \
      [$gate getName] [llength $flops] [llength $captured] [expr {$copies + 1}]]
    incr split_gates
  }
  # Each gate moves to its flops' median place; the legalizer finds the site.
  foreach {cell net cell_flops} $groups {
    set xs {}
    set ys {}
    foreach flop $cell_flops {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      set box [$flop getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {[llength $cell_flops] / 2}]
    $cell setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  }
  puts [format "port gate %s: %d flops driven directly, %d tree cells taken out" [$gate getName] [llength $flops] [llength $cells]]
  incr direct_gates
}
puts "port gates driving their flops directly: $direct_gates, of which cut into copies: $split_gates"

# Stray sinks back to a near leaf of their own tree
# The builder's sink clustering can put a lone register far from the rest of
# its leaf: on flow-9 u_warp.fg_wdata[255]_reg hung 80 um from its leaf
# buffer, with a 100.9 ps clock slew at TT against sign-off's 60. A sink more
# than 30 um from its leaf buffer moves to the nearest leaf buffer of the same
# tree (the same net above the first gate or port), if that one is less than
# half as far; the clock it sees is the same. Only leaf buffers (those that
# drive no other tree buffer) count: a sink that the builder hung on an upper
# level stays there, as the port flops below explain.
proc tree_root {inst} {
  set cell $inst
  while {1} {
    set net [[$cell findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} { return [$net getName] }
  }
}
# A tree is the net above the first gate or port and the builder's name for
# the tree (the output net's name without its level prefix): the builder
# splits a clock into trees of different depth (clk and clk_regs), and a
# sink moved from one to the other would change its arrival by 150 ps.
proc tree_key {inst} {
  set name [[[$inst findITerm Y] getNet] getName]
  regsub {^clknet_(leaf_[0-9]+_|([0-9]+_)+(_leaf_|_f_)?)} $name {} name
  return "[tree_root $inst] $name"
}
proc inst_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [ord::dbu_to_microns [expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2)
    + abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}]]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set sinks 0
  set buffers 0
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
      incr sinks
    } elseif {[string match clkbuf* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$sinks > 0 && $buffers == 0} {
    dict lappend leaves [tree_key $inst] $inst
  }
}
set strays 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match clkbuf* [$leaf getName]]} continue
  set root [tree_key $leaf]
  if {![dict exists $leaves $root] || [lsearch -exact [dict get $leaves $root] $leaf] < 0} continue
  set distance [inst_distance $inst $leaf]
  if {$distance <= 30.0} continue
  set best ""
  set best_distance [expr {$distance / 2.0}]
  foreach other [dict get $leaves $root] {
    set other_distance [inst_distance $inst $other]
    if {$other_distance < $best_distance} {
      set best $other
      set best_distance $other_distance
    }
  }
  if {$best ne ""} {
    puts [format "stray sink %s: %.1f um from %s, now %.1f um from %s" [$inst getName] $distance \
      [$leaf getName] $best_distance [$best getName]]
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr strays
  }
}
puts "stray clock sinks moved to a nearer leaf: $strays"


# Tree buffers back to their loads
# The builder's branch points can fall on an SRAM, and the buffer is then put
# at the SRAM's nearest edge, up to 80 um from its loads (flow-7: 84 of 1,402
# buffers more than 25 um from their loads' centroid). A buffer that drives
# two or more pins and lies more than 20 um from their centroid moves to it;
# the legalizer then finds the nearest free site. Six passes let a buffer's
# centroid count its children where they end up.
proc load_centroid {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "" || $out eq "NULL"} { return {} }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count < 2} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set relocated 0
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set centroid [load_centroid $inst]
    if {$centroid eq ""} continue
    lassign $centroid x y
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $center_x) + abs($y - $center_y) > [ord::microns_to_dbu 20.0]} {
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr relocated
    }
  }
}
puts "clock buffers moved to their loads: $relocated moves"

# Root buffers at the clock pins
# The builder puts each root buffer at the middle of its tree, which left the
# port's BUFx2 driver a long wire and a 230 ps slew at the root. Beside the
# pin, the root buffer drives that wire instead.
foreach port {clk reg_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 4.0]}] [$pin_box yMin]
  }
}
detailed_placement
set far 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set centroid [load_centroid $inst]
  if {$centroid eq ""} continue
  set box [$inst getBBox]
  if {abs([lindex $centroid 0] - ([$box xMin] + [$box xMax]) / 2) + abs([lindex $centroid 1] - ([$box yMin] + [$box yMax]) / 2) > [ord::microns_to_dbu 25.0]} {
    incr far
  }
}
puts "clock buffers more than 25 um from their loads after legalization: $far"
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Mean arrival at the clk flops
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [clock_arrival [$inst getName]/CLK] clock arrival
  if {$clock ne "clk"} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "no clk flop arrivals found"
}
set flop_arrival [expr {$total / $count}]

# Early branch
# Each SRAM gets a BUFx4 beside its clock pin, fed from the tree net whose
# arrival leaves the SRAM about 50 ps ahead of the flops at SS. That gives its
# inputs the hold margin that the macros need and its read path setup margin.
# Only buffers of the free-running tree serve as taps: a buffer behind a clock
# gate would stop the SRAM's clock whenever that gate is closed (flow-8's
# first tree hung seven SRAMs so, and sign-off's equivalence check caught
# it on flow-7's).

set macro_target [expr {$flop_arrival - 50.0}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {![free_running $inst]} continue
  lassign [clock_arrival [$inst getName]/Y] clock arrival
  if {$clock ne "clk"} continue
  lappend taps [list $inst $arrival]
}
if {[llength $taps] == 0} {
  error "no free-running clock buffer to tap"
}


set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set index 0
set branches {}
foreach {macro old_net} $macro_clocks {
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$macro getBBox]
  set step [ord::microns_to_dbu 2.5]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - $step}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  }
  set tap [pick_tap $taps [expr {$macro_target - 60.0}] $buffer_x $pin_y]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[lindex $tap 0] findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  lappend branches $macro $buffer $tap
  incr index
}
global_connect
detailed_placement

# Each round moves a branch to the tap that corrects its measured error.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved {}
  foreach {macro buffer tap} $branches {
    lassign [clock_arrival [$macro getName]/clk] clock arrival
    set error [expr {$arrival - $macro_target}]
    if {abs($error) > 8.0} {
      lassign [$buffer getLocation] x y
      set tap [pick_tap $taps [expr {[lindex $tap 1] - $error}] $x $y]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[[lindex $tap 0] findITerm Y] getNet]
    }
    lappend moved $macro $buffer $tap
  }
  set branches $moved
}
estimate_parasitics -placement
foreach {macro buffer tap} $branches {
  lassign [clock_arrival [$macro getName]/clk] clock arrival
  puts [format "%s clock at %.1f ps, %.1f ps ahead of the flops' mean %.1f ps" \
    [$macro getName] $arrival [expr {$flop_arrival - $arrival}] $flop_arrival]
}

# Port registers near the mean arrival
# Sign-off wants the registers on port paths clocked within 5% of the period
# (44.45 ps) of the mean, at every corner, because the port budgets count from
# that mean. The tree builder balances gated branches coarsely: on flow-8's
# first tree the 905 port flops spread from 56 ps before to 74 ps after the
# mean at SS (the sixteen fill pin groups, each behind its own gate, spread
# over 113 ps, because the builder hung their gates at tree levels from 409
# to 540 ps). A gate whose port flops are more than 30 ps off on average has
# its clock pin hung on another free-running tree buffer within 40 um that
# brings them to within 15 ps; four rounds, each measured afresh. Ungated
# port flops are treated alike, each on its own. (On flow-8 one such flop,
# hung on an upper tree level without the 40 um bound, got a 66 ps clock
# slew and a 50 ps hold miss that repair could not mend.)


estimate_parasitics -placement
set port_flop_list [port_flops]

# Far sinks under a buffer of their own
# A gated tree can be too small to have a leaf near each of its sinks: on
# flow-10 the fill counter u_warp.u_fill.count[3:0] hung 48 um from the only
# leaf of its gate's tree, with a 91.5 ps clock slew at TT against 60. The
# sinks of a tree net that lie more than 40 um from its driver get a BUFx4 at
# their centroid, so the long wire is driven once and the sinks see a short
# one. (At 30 um, 60 groups qualified on flow-10's placement, most of them
# with clock slews well inside the limit.) Port registers are left alone:
# the buffer's delay would take them off the mean that their budgets count from.
# Far sinks that lie apart get a buffer each: on flow-12 one buffer at the
# centroid of two registers at (66, 153) um and u_warp.u_sequencer.
# reads_open_reg at (126, 94) um drove 18 fF of wire, and that register's
# clock slew was 72.2 ps at TT. The far sinks are taken in clusters: each
# cluster is the first sink left and every other one within 30 um of it.
set far_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} continue
  set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  if {$out eq "NULL"} continue
  set far_sinks {}
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set sink_master [[$sink getMaster] getName]
    if {![string match *DFF* $sink_master] && ![string match SDF* $sink_master]} continue
    if {[inst_distance $sink $inst] <= 40.0} continue
    if {[lsearch -exact $port_flop_list $sink] >= 0} continue
    lappend far_sinks $sink
  }
  while {[llength $far_sinks]} {
    set seed [lindex $far_sinks 0]
    set cluster {}
    set rest {}
    foreach sink $far_sinks {
      if {[inst_distance $sink $seed] <= 30.0} {
        lappend cluster $sink
      } else {
        lappend rest $sink
      }
    }
    set far_sinks $rest
    set far_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
      lappend far_pins [get_pins [$sink getName]/CLK]
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $far_pins]
    set location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
    puts [format "far sinks of %s: %d, buffered at %.1f %.1f" [$out getName] $count {*}$location]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $far_pins -location $location \
      -buffer_name clock_far_$far_buffers -net_name clock_far_net_$far_buffers
    incr far_buffers
  }
}
puts "far clock sink groups buffered: $far_buffers"
estimate_parasitics -placement

lassign [balance_groups $port_flop_list] items inner_items

lassign [port_spread $port_flop_list $flop_arrival] over worst
puts [format "port flops before balancing: %d beyond 44.45 ps of the mean %.1f ps, worst %.1f ps" $over $flop_arrival $worst]


# The inner gates go first, so that the port groups, which sign-off judges,
# have the last word on the taps' loads. Their moves shift the mean that
# sign-off counts from (578.3 to 587.9 ps on flow-11's first tree), so it is
# measured again before the port groups. A group that no tap within 40 um
# brings in may take one within 80 um through a buffer of its own (on
# flow-11's first tree the bg lane's stage-1 gate stayed 106 ps late and its
# stage-2 gate 60 ps early, and their path read -68.9 ps at global routing).
balance $inner_items "inner gates" 40.0
balance $inner_items "inner gates" 80.0
set flop_arrival [flop_mean]
puts [format "mean clk arrival at the flops after the inner gates: %.1f ps" $flop_arrival]
balance $items "port groups" 40.0 1
balance $items "port groups" 80.0 1

# Delay buffers for early port registers
# A port group still more than 30 ps ahead of the mean has no tap near enough
# to bring it later (flow-10: cam_ready_q_reg, free-running, 81.4 ps early at
# SS after routing). Up to four BUFx4 cells in front of its clock pin bring
# it to within 30 ps.
set delay_buffers 0
foreach {iterm flops limit} $items {
  if {[lsearch -exact $port_flop_list [lindex $flops 0]] < 0} continue
  for {set step 0} {$step < 4} {incr step} {
    set error [group_error $flops $flop_arrival]
    if {$error >= -$limit} break
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
    puts [format "delay buffer on %s: %.1f ps early before, %.1f after" $pin_name [expr {-$error}] \
      [expr {-[group_error $flops $flop_arrival]}]]
  }
}
puts "clock delay buffers for early port registers: $delay_buffers"
detailed_placement
estimate_parasitics -placement
lassign [port_spread $port_flop_list $flop_arrival] over worst
puts [format "port flops at the end: %d beyond 44.45 ps, worst %.1f ps" $over $worst]

write_db $build_dir/clock_tree.odb

# Scan chains regrouped by clock net, ahead of the hold repair (flow/scan_order.tcl)
source flow/scan_order.tcl
regroup_chains

# Repair with the built tree
# The constraints are read again so that port budgets count from the tree's
# real arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# The setup margin covers the gap between this estimate and the global
# routes: flow-10 read -28.0 ps here and -83.2 ps at global routing, before
# its repair, on the same sampler lane path.
# Hold gets its margin here, on placement estimates, where each buffer is
# cheap: at global routing every hold buffer reroutes its nets globally, and
# a 25 ps margin there ran for over 100 minutes on flow-11.
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 30
detailed_placement
check_placement
global_connect
write_db $build_dir/clock.odb

estimate_parasitics -placement
report_stage clock
report_clock_skew -setup > $build_dir/reports/clock.skew.rpt
