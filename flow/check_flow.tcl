# Flow checks of one mode on a stage's database: constraints, macros and supplies
source flow/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc verdict {check problems} {
  global failures mode
  if {[llength $problems]} {
    incr failures
    puts "FAIL $mode $check: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "PASS $mode $check"
  }
}

# Output of a command, with its error if it fails
proc capture {command} {
  set code [with_output_to_variable output [list catch $command ::capture_error]]
  if {$code} {
    append output "\nERROR $::capture_error"
  }
  return $output
}

# Constraints that match nothing
set messages [capture [list read_sdc constraints/$mode.sdc]]
set problems {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems $line
  }
}
verdict "constraints read cleanly" $problems

# Unconstrained endpoints, missing delays, loops
# In shift every clock gate is held open by its test enable, and OpenSTA then
# passes no edge through it, so only the functional mode is held to this.
if {$mode eq "func"} {
  set_parasitics
  estimate_parasitics -placement
  set messages [capture {check_setup -verbose}]
  set problems {}
  foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems $line
    }
  }
  verdict "check_setup clean" $problems
}

if {$mode ne "func"} {
  exit [expr {$failures ? 1 : 0}]
}

# Macros: placed, inside the core, on the manufacturing grid and on the M4
# tracks, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
foreach track [$m4_grid getGridY] {
  set m4_track($track) 1
}
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {![info exists m4_track($centre)]} {
      lappend problems "[$iterm getName] is off the M4 tracks"
      break
    }
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 20} {
  lappend problems "expected 10 macros, found [expr {[llength $boxes] / 2}]"
}
verdict "macros legal" $problems

# Supplies: every supply pin on its net, both nets with block pins and a
# connected grid. Cells are not on rows yet after global placement, so there
# the grid is checked without their pins.
set grid_options [expr {$stage eq "place_global" ? "-floorplanning" : ""}]
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no net $name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend problems "$name has no block pin"
  }
  set messages [capture [list check_power_grid -net $name {*}$grid_options]]
  if {![regexp "All shapes on net $name are connected" $messages]} {
    lappend problems "$name: [string trim $messages]"
  }
}
verdict "supplies connected" $problems

exit [expr {$failures ? 1 : 0}]
