# Scan chains: sixteen chains stitched by placement
# Chains 0 to 14 share the clk flops and chain 15 takes the reg_clk flops.
# Each chain runs along a serpentine of bands across the core, so links stay
# short, and a synchronizer's first stage is always followed by its second.
set block [ord::get_db_block]
set db [ord::get_db]
set band_height 5.4
set clk_chains 15

# Clock domain of a flop, traced back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master"
    }
  }
}

# The flop that a synchronizer's first stage feeds, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$flop getName] feeds [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm Y] getNet]
  }
  error "no second stage found after [$flop getName]"
}

# Flops by domain, second stages held back
set flops {clk {} reg_clk {}}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match {*.stage_1_q_reg*} [$inst getName]]} {
    dict set followers [$inst getName] [next_stage $inst]
  }
}
set held {}
dict for {first second} $followers {
  lappend held [$second getName]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $held} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $along $inst]
}

# Serpentine order, each first stage followed by its second
# Band is the first key and position along the band the second: the stable
# sort takes the second key first. (In the other order, up to flow-7, each
# link ran across the core's height between bands.)
proc chain_order {entries followers} {
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {[dict exists $followers [$inst getName]]} {
      lappend order [list $inst [dict get $followers [$inst getName]]]
    } else {
      lappend order [list $inst]
    }
  }
  return $order
}

# Units of one or two flops, cut into chains of equal length
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set placed 0
  set index 1
  foreach unit $units {
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {$index < $count && $placed >= $index * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

set chains [split_chains [chain_order [dict get $flops clk] $followers] $clk_chains]
lappend chains {*}[split_chains [chain_order [dict get $flops reg_clk] $followers] 1]

# Stitching
# SDFH has only QN, so each link inverts; the shift check accounts for it.
# Synthesis tied the scan outputs low on a constant net shared with other
# loads, so each output gets a net of its own, driven by a buffer from the
# last flop of its chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  set previous [$block findNet "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  $port disconnect
  set output [odb::dbNet_create $block "scan_out_$index"]
  $port connect $output
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  puts "chain $index: [llength $chain] flops"
  incr index
}
