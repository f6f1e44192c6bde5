# Scan chains in the order of the clock tree
# The chains are stitched by placement after global placement
# (flow/scan_stitch.tcl), before any clock tree exists, so a link joins
# whichever flops lie next to each other, on whatever gated branches they
# hang. Such a link sees the skew between the two leaves: on flow-12's tree,
# before the clock stage's hold repair, 1,122 scan-in pins missed hold at FF
# (worst -154.4 ps) and the repair inserted 12,510 hold buffers at its 20 ps
# margin. Regrouped by clock net, 230 missed and the repair inserted 6,790,
# for 34.2 mm of scan links against 20.5 mm (runs/scan_order.rst).

# A chain's flops in shift order, from its scan-in port. Repair may have put
# buffers on a link (the port's input buffer, or a buffer that drives a
# flop's functional loads and the next SI pin), so each link is followed
# through buffers; exactly one SI pin must lie behind each. The buffers
# passed are kept in ::scan_link_buffers.
set ::scan_link_buffers {}
proc next_scan_pin {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && ![string match scan_out_buffer* [$cell getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
        lappend ::scan_link_buffers $cell
      }
    }
  }
  if {[llength $found] > 1} { error "[llength $found] SI pins behind one scan link" }
  return [lindex $found 0]
}
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [$block findNet "scan_in\[$index\]"]
  if {$net eq "NULL"} { error "no net scan_in\[$index\]" }
  set flops {}
  while {1} {
    set si [next_scan_pin $net]
    if {$si eq ""} break
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {![llength $flops]} { error "chain $index: no flop found from its scan-in port" }
  return [list $flops $net]
}

# Each chain's flops regrouped by the clock net that drives them
# A chain keeps its flops and its ports; each group of flops on one clock net
# follows where the group's first flop stood, and a synchronizer's first stage
# keeps its second behind it. A link that crosses from one leaf to another
# sees the skew between them, and the clock stage's hold repair buffers it.
# A buffer that drove only a moved link is removed. Returns the number of
# chains regrouped.
proc regroup_chains {} {
  set block [ord::get_db_block]
  set chained 0
  for {set index 0} {$index < 16} {incr index} {
    lassign [chain_flops $index] flops last
    incr chained [llength $flops]
    # Units: a synchronizer's first stage with its second
    set units {}
    set skip ""
    foreach flop $flops {
      if {$flop eq $skip} continue
      if {[string match {*.stage_1_q_reg*} [$flop getName]]} {
        set position [lsearch -exact $flops $flop]
        set skip [lindex $flops [expr {$position + 1}]]
        lappend units [list $flop $skip]
      } else {
        lappend units [list $flop]
      }
    }
    # Groups by the clock net of the unit's first flop, in order of first appearance
    set groups [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $unit
    }
    set new {}
    dict for {leaf members} $groups {
      foreach unit $members { lappend new {*}$unit }
    }
    if {[llength $new] != [llength $flops]} { error "chain $index: regrouping lost flops" }
    # Stitch again from the scan-in port; the scan-out buffer follows the last flop.
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if {$out_buffer eq "NULL"} { error "no scan_out_buffer_$index" }
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $new {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous
  }
  # Every scan flop must sit on a chain: a link through any cell but a buffer
  # would have cut the walk short.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$chained != $scan_flops} {
    error "scan chains hold $chained flops of $scan_flops"
  }
  # Buffers left without loads go, and then those that fed only them.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $::scan_link_buffers] {
      set net [[$buffer findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
      } else {
        lappend kept $buffer
      }
    }
    set ::scan_link_buffers $kept
  }
  puts "scan chains regrouped by clock net: 16; link buffers left without loads and removed: $removed"
  return 16
}
