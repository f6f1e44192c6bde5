# Guides of a local net for touched nets that the incremental global route
# left without any: the detailed router leaves such a net unrouted. A net
# whose pins lie within one gcell gets no guides from the session (on
# flow-15's database the net of a new clock delay buffer was left so); it
# gets M1 to M3 over the gcells around its pins. A net without guides whose
# pins lie more than 10 um apart fails the stage. (The trim round,
# eco_trim.tcl, holds the same steps inline.)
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
# Returns the number of nets given guides; LABEL starts its messages.
proc add_local_guides {nets label} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set gcell_grid [$block getGCellGrid]
  set grid_x [$gcell_grid getGridX]
  set grid_y [$gcell_grid getGridY]
  set guided 0
  foreach net $nets {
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
      puts "$label: FAIL net [$net getName] has no guides and spans more than 10 um"
      exit 1
    }
    set box [odb::new_Rect [grid_below $grid_x $x0] [grid_below $grid_y $y0] \
      [grid_above $grid_x $x1] [grid_above $grid_y $y1]]
    foreach {layer via_layer} {M1 M2 M2 M1 M2 M3 M3 M2} {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
      if {$layer ne "M3"} { $guide setIsConnectedToTerm 1 }
    }
    puts "$label: local guides for [$net getName]"
    incr guided
  }
  return $guided
}
