# ECO round on the routed database: repair of what extraction shows; route_eco.tcl routes the touched nets
source flow/setup.tcl
set ::clock_tree_built 1
open_stage route later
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
# The port budgets' reference register is picked on the extracted parasitics, as at sign-off.
read_constraints
set setup_slack [sta::worst_slack -corner ss -max]
set hold_slack [sta::worst_slack -corner ff -min]
set slew_violations [sta::max_slew_violation_count]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, %d slew violations" $setup_slack $hold_slack $slew_violations]

# Repair only what fails
if {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0} {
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

  remove_fillers
  # Late clocks for gates whose enable misses setup
  # A gate enabled from an input port has its clock well ahead of the flops'
  # mean, which the port budget counts from. A BUFx4 in front of its clock
  # pin moves the gate and its own flops later, which their input paths
  # also welcome; at most three rounds. Sign-off wants port flops within
  # 44.45 ps of the flops' mean, so a gate gets a buffer only while its
  # latest flop, with 30 ps for the buffer, stays 10 ps inside that (flow-7's
  # three unguarded rounds left fill pin flops 147 ps late). The buffer is
  # counted in advance because its new net has no extracted parasitics: on
  # flow-12 a guard that measured the flops after each round, 20 ps inside,
  # passed six fill pin groups that sign-off then read up to 66 ps late.
  proc rise_arrival {pin} {
    with_output_to_variable report [list report_arrival -scene ss [get_pins $pin]]
    foreach line [split $report "\n"] {
      if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock arrival]} {
        return [list $clock $arrival]
      }
    }
    return {}
  }
  proc gate_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      # The tree builder's load cells (clkload*) leave their outputs open.
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
          lappend nets [[$cell findITerm Y] getNet]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
          lappend flops $cell
        }
      }
    }
    return $flops
  }
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    lassign [rise_arrival [$inst getName]/CLK] clock arrival
    if {$clock ne "clk"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set flop_mean [expr {$total / $count}]
  puts [format "ECO: mean clk arrival at the flops %.1f ps at SS" $flop_mean]
  set added 0
  set held 0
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
      set latest -1e9
      foreach flop [gate_flops $inst] {
        lassign [rise_arrival [$flop getName]/CLK] clock arrival
        if {$arrival > $latest} { set latest $arrival }
      }
      if {$latest + 30.0 > $flop_mean + 44.45 - 10.0} {
        incr held
        continue
      }
      set clock_pin [get_pins [$inst getName]/CLK]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $clock_pin \
        -buffer_name eco_clock_delay_$added -net_name eco_clock_delay
      incr added
    }
  }
  puts "ECO: $held gate delays held back for their flops' skew"
  puts "ECO: $added clock delay buffers"

  # Late clocks for gated stages that capture late data
  # The tree is balanced on placement estimates, and the routed clock nets
  # differ: on flow-11's global routes the bg lane's stage-1 flops were
  # clocked 166 ps after its stage-2 flops, and the stage-1 to stage-2 paths
  # failed by up to 69 ps while the paths out of stage 2 had slack. A gate
  # whose flops capture failing paths, while the paths they launch keep
  # 25 ps more than that miss, gets a BUFx4 in front of its clock pin; at
  # most two per gate, in three rounds measured afresh, and not where its
  # latest flop would leave the port budget's 44.45 ps of the mean.
  proc stage_slacks {flops} {
    set capture 1e9
    set launch 1e9
    foreach flop $flops {
      set name [$flop getName]
      foreach pin_name {D SI} {
        set slack [get_property [get_pins $name/$pin_name] slack_max]
        if {$slack < $capture} { set capture $slack }
      }
      set slack [get_property [get_pins $name/QN] slack_max]
      if {$slack < $launch} { set launch $slack }
    }
    return [list $capture $launch]
  }
  set skewed 0
  set stage_buffers {}
  for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set flops [gate_flops $inst]
      if {![llength $flops]} continue
      lassign [stage_slacks $flops] capture launch
      if {$capture >= 0 || $launch < -$capture + 25.0} continue
      if {[dict exists $stage_buffers [$inst getName]] && [dict get $stage_buffers [$inst getName]] >= 2} continue
      set latest -1e9
      foreach flop $flops {
        lassign [rise_arrival [$flop getName]/CLK] clock arrival
        if {$arrival > $latest} { set latest $arrival }
      }
      if {$latest + 30.0 > $flop_mean + 44.45 - 10.0} continue
      lappend chosen $inst
    }
    if {![llength $chosen]} break
    foreach inst $chosen {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name eco_stage_delay_$skewed -net_name eco_stage_delay
      dict incr stage_buffers [$inst getName]
      incr skewed
    }
    puts [format "ECO: stage delays, round %d: %d gates" $round [llength $chosen]]
  }
  puts "ECO: $skewed stage delay buffers"

  # The incremental global-route session follows each change that repair
  # makes; without it the first pin swap crashed in the router's change
  # tracking (flow-9). Setup repair there stopped at its first move with
  # RSZ-0074 (the tree that the resizer builds from the global routes of a
  # two-pin net reached one pin) on flow-8 and flow-9, also after a fresh
  # global route and with placement estimates: the moves that build such
  # trees (buffering and load splitting) and cloning are left out, so setup
  # repair here sizes, swaps Vt and swaps pins only. Hold repair inserts its
  # buffers without such trees (64 buffers fixed 856 endpoints on flow-9).
  # The session starts after the gate delays: with it open, the first
  # insert_buffer on a gate's clock pin ended the process (flow-10).
  global_route -start_incremental

  # A repair that stops (hold repair at its buffer limit, RSZ-0060, on
  # flow-7) keeps what it has done; the stage goes on, and what is left is
  # reported and judged at sign-off.
  # The margins cover the routing of the touched nets: on flow-10's database
  # the repair's +0.07 ps setup and +8.0 ps hold read -26.0 and +1.2 ps once
  # those nets were routed (runs/eco_incremental.rst).
  # The slew margin covers the routing of the touched nets: flow-12 repaired
  # 76 slew nets here and sign-off still found 16 pins up to 360.2 ps
  # against the 320 ps limit, 12.5% over.
  set setup_repair {repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffering -skip_gate_cloning}
  foreach step [list {repair_design -slew_margin 15} $setup_repair {repair_timing -hold -hold_margin 10} $setup_repair] {
    if {[catch $step message]} {
      puts "ECO: '$step' stopped: $message"
    }
  }
  # Only new cells move: the rest are locked while the legalizer runs (on
  # flow-9 it moved cells up to 4.7 um, and the detailed router then found a
  # scan-in pin that had been routed before without an access point).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of the cells that the repair added, changed, moved or connected anew
  set touched {}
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
  # and the nets of the cells that it removed, whose old routes still reach
  # the empty sites
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name 1
      }
    }
  }
  puts "ECO: [dict size $touched] nets touched by the repair"

  # Only the touched nets are routed again, over the routes of the rest.
  # flow-10 routed the whole design again and lost what repair had gained
  # (+0.07 ps setup and +8 ps hold on the first routes became -53.2 and
  # -28.5), because every net took a new route.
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
  puts "ECO: wires of $destroyed touched nets removed"

  # The detailed router's access points go into the database first, so that
  # the global routes of the touched nets cover the points that the router
  # will use. Without them the global router picked its own point on a pin,
  # the guide could end in the gcell beside the router's access point, and
  # the worker that held the guide found no access point inside its box and
  # ended the process with DRT-1231 (flow-9 on a scan-in pin, flow-10's
  # repaired database on a D pin).
  pin_access
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt

  # Nets that the session left without guides
  # The session routes the nets that changed while it was open. The delay
  # buffers go in before it opens, and where neither repair nor the
  # legalizer moved a buffer its new net stayed out of the session: on
  # flow-13 two such nets, each from a buffer beside its gate's clock pin,
  # got no guides, the detailed router left them unrouted, and sign-off
  # found them open. Such a net gets the guides that the global router
  # gives a local net: M1 to M3 over the gcells around its pins. A net
  # whose pins lie more than 10 um apart is not local, and the stage fails.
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
      puts "ECO: FAIL net [$net getName] has no guides and spans more than 10 um"
      exit 1
    }
    set box [odb::new_Rect [grid_below $grid_x $x0] [grid_below $grid_y $y0] \
      [grid_above $grid_x $x1] [grid_above $grid_y $y1]]
    foreach {layer via_layer} {M1 M2 M2 M1 M2 M3 M3 M2} {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
      if {$layer ne "M3"} { $guide setIsConnectedToTerm 1 }
    }
    puts "ECO: local guides for [$net getName]"
    incr guided
  }
  puts "ECO: $guided nets without guides given local guides"
  check_placement
} else {
  puts "ECO: nothing to repair"
}
write_db $build_dir/eco_repaired.odb
