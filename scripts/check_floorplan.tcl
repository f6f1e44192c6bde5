# Holds a placed database and the flow settings to the floorplan and scan plan
source flow/config.tcl
read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set failures 0

proc verdict {check problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $check: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "PASS $check"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Macros by instance name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_(fg|bg)_bank_([0-3])\.u_ram$} [$inst getName] -> layer index]} {
    dict set macros $layer$index $inst
  } elseif {[regexp {u_tile_buffer_([01])\.u_ram$} [$inst getName] -> index]} {
    dict set macros tb$index $inst
  }
}

# Macro orientations and columns
# Banks stand in four columns of two (the upper bank at most 0.5 um above
# the lower one), flush with the south core edge, each
# column's pin edge facing its lane channel; tile buffers flush with the
# north core edge, pin edges facing each other about 10 um apart.
set problems {}
set plan {
  fg0 {0 upper MY} fg2 {0 lower MY} fg1 {1 upper R0} fg3 {1 lower R0}
  bg0 {2 upper MY} bg2 {2 lower MY} bg1 {3 upper R0} bg3 {3 lower R0}
  tb0 {- north MY} tb1 {- north R0}
}
dict for {name place} $plan {
  if {![dict exists $macros $name]} {
    lappend problems "$name not found"
    continue
  }
  lassign $place column row orientation
  set inst [dict get $macros $name]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$name is [$inst getOrient], planned $orientation"
  }
}
if {![llength $problems]} {
  set column_x {}
  foreach upper {fg0 fg1 bg0 bg1} lower {fg2 fg3 bg2 bg3} {
    set top [[dict get $macros $upper] getBBox]
    set bottom [[dict get $macros $lower] getBBox]
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    if {[$top xMin] != [$bottom xMin] || [$bottom yMin] != [$core yMin] || $gap < 0 || $gap > 500} {
      lappend problems "$upper over $lower is not a column flush with the south core edge"
    }
    lappend column_x [$top xMin]
  }
  if {$column_x ne [lsort -integer $column_x]} {
    lappend problems "columns are not in the order FG0, FG1, BG0, BG1 from west to east"
  }
  if {[lindex $column_x 0] != [$core xMin]} {
    lappend problems "the FG0 column is not flush with the west core edge"
  }
  if {[[[dict get $macros bg1] getBBox] xMax] != [$core xMax]} {
    lappend problems "the BG1 column is not flush with the east core edge"
  }
  set west [[dict get $macros tb0] getBBox]
  set east [[dict get $macros tb1] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap < 8 || $gap > 12} {
    lappend problems "tile buffer pin edges are $gap um apart"
  }
  # Flush means within one M4 track below the edge, since the origin sits on
  # the track grid.
  set track [ord::microns_to_dbu 0.048]
  set north_gaps [list [expr {[$core yMax] - [$west yMax]}] [expr {[$core yMax] - [$east yMax]}]]
  if {[lindex [lsort -integer $north_gaps] 0] < 0 || [lindex [lsort -integer $north_gaps] end] >= $track} {
    lappend problems "tile buffers are not flush with the north core edge"
  }
}
verdict "macro orientations and columns" $problems

# Macro keep-outs
# No row reaches into a macro's keep-out; once placement is legal (not after
# global placement alone), no cell does either.
set problems {}
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
dict for {name macro} $macros {
  set box [$macro getBBox]
  lappend keepouts $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set objects [$block getRows]
if {![string match *place_global* $::env(DB)]} {
  set objects [concat $objects [$block getInsts]]
}
foreach object $objects {
  if {[string match *dbInst* $object] && [[$object getMaster] isBlock]} continue
  set box [$object getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {name left bottom right top} $keepouts {
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      lappend problems "[$object getName] inside the keep-out of $name"
    }
  }
}
verdict "macro keep-outs of $macro_halo um" $problems

# Utilization and aspect
# The outline was set at RTL freeze for 56% of the core with the routed cell
# area; fill does not count. A placed design without the tree and repair
# buffers stays below that.
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "utilization %.1f%%, outline %.1f x %.1f um, aspect %.3f" $utilization \
  [um [$die dx]] [um [$die dy]] $aspect]
set problems {}
if {$utilization > 56.5} {
  lappend problems [format "utilization %.1f%% above 56%%" $utilization]
}
if {abs($aspect - 1.5) > 0.01} {
  lappend problems [format "aspect %.3f, not 1.5" $aspect]
}
verdict "utilization and aspect" $problems

# Pin sides per interface
set problems {}
set middle_west [[[dict get $macros fg1] getBBox] xMax]
set middle_east [[[dict get $macros bg0] getBBox] xMin]
set buffer_east [[[dict get $macros tb1] getBBox] xMax]
set bank_top [[[dict get $macros fg0] getBBox] yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge inside
  }
  switch -regexp -- $name {
    {^(cam|bg|layer)_} {
      set planned north
      set inside [expr {[$box xMax] <= $buffer_east}]
      set where "over the tile buffers"
    }
    {^fill_} {
      set planned north
      set inside [expr {[$box xMin] >= $buffer_east && [$box xMax] <= [[[dict get $macros bg1] getBBox] xMin]}]
      set where "between the tile buffers and the BG1 column"
    }
    {^(mesh|pix)_} {
      set planned south
      set inside [expr {[$box xMin] >= $middle_west && [$box xMax] <= $middle_east}]
      set where "under the middle region"
    }
    default {
      set planned east
      set inside [expr {[$box yMin] >= $bank_top}]
      set where "beside the north band"
    }
  }
  if {$edge ne $planned} {
    lappend problems "$name on the $edge edge, planned $planned"
  } elseif {!$inside} {
    lappend problems "$name not $where"
  }
}
verdict "pin sides per interface" $problems

# Routing layers
# Signals on M1 to M7, supplies up to M9 with the M8/M9 mesh as block pins.
set problems {}
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7" || $min_clock_layer ni {M2 M3 M4 M5 M6 M7}} {
  lappend problems "flow routes signals on $min_routing_layer to $max_routing_layer, clocks from $min_clock_layer"
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni {M8 M9}} {
          lappend problems "[$bterm getName] pin on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        lappend problems "[$bterm getName] pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Each path and each of its shapes names its routing layer (a via's
  # shape names the layer it lands on); odb's shape iterator is not in Tcl.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set bad ""
  while {$bad eq "" && [$paths getNextPath $path]} {
    set layer [[$path cget -layer] getName]
    if {$layer ni $signal_layers} { set bad $layer }
    while {$bad eq "" && [$paths getNextShape $shape]} {
      set layer [[$shape cget -layer] getName]
      if {$layer ni $signal_layers} { set bad $layer }
    }
  }
  if {$bad ne ""} {
    lappend problems "[$net getName] routed on $bad"
  }
}
verdict "routing layers" $problems

# Scan plan
# Sixteen chains in and out on the east edge, every clock gate's test enable
# on scan_en, and the reset synchronizers' flops present by name and left
# out of the chains.
set problems {}
foreach port {scan_in scan_out} {
  for {set i 0} {$i < 16} {incr i} {
    if {[$block findBTerm "$port\[$i\]"] eq "NULL"} {
      lappend problems "no port $port\[$i\]"
    }
  }
}
foreach name {u_rst_core.u_sync.stage_1_q_reg u_rst_reg.u_sync.stage_1_q_reg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "no synchronizer flop $name"
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend problems "$name is a scan flop"
  }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne $scan_en} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend problems "[$inst getName]/SE is not on scan_en"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
verdict "scan plan" $problems

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through buffers, inverters
# and hold cells only, on one clock (chain 15 on reg_clk, the rest on clk),
# and no chain ends on a synchronizer's first stage. Every scan flop is on
# exactly one chain. Links are short: the chains follow the placement, so
# the mean distance between a flop and the next is under 10 um, and no link
# is longer than 200 um (a band runs 262 um across the core; the sparse east
# of the north band leaves a few links of up to 154 um).
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return "none"
}

# Scan inputs and the scan output port reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $cell
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

set problems {}
set on_chain {}
set chain_lengths {}
set link_limit 200.0
set link_total 0.0
set link_count 0
set link_longest 0.0
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain == 15 ? "reg_clk" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "chain $chain: no scan_in"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      if {$last ne "" && [string match {*.stage_1_q_reg*} [$last getName]]} {
        lappend problems "chain $chain ends on synchronizer stage [$last getName]"
      }
      break
    }
    if {[string match scan_out* $load]} {
      lappend problems "chain $chain reaches $load"
      break
    }
    if {[dict exists $on_chain [$load getName]]} {
      lappend problems "[$load getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$load getName] $chain
    set clock [clock_port [$load findITerm CLK]]
    if {$clock ne $expected} {
      lappend problems "chain $chain: [$load getName] is clocked by $clock"
    }
    incr length
    if {$last ne ""} {
      lassign [$last getLocation] last_x last_y
      lassign [$load getLocation] load_x load_y
      set link [ord::dbu_to_microns [expr {abs($load_x - $last_x) + abs($load_y - $last_y)}]]
      set link_total [expr {$link_total + $link}]
      incr link_count
      if {$link > $link_limit} {
        lappend problems [format "chain %d: link of %.1f um from %s to %s" $chain $link [$last getName] [$load getName]]
      }
      if {$link > $link_longest} {
        set link_longest $link
      }
    }
    set last $load
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  lappend chain_lengths $length
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
puts "chain lengths: $chain_lengths"
if {$link_count == 0} {
  lappend problems "no scan links traced"
} else {
  set link_mean [expr {$link_total / $link_count}]
  puts [format "scan links: %d, mean %.2f um, longest %.1f um, total %.0f um" $link_count $link_mean $link_longest $link_total]
  if {$link_mean > 10.0} {
    lappend problems [format "mean scan link %.2f um is over 10 um" $link_mean]
  }
}
verdict "scan chains" $problems

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
