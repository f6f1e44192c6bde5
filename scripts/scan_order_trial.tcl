# Trial: scan chains ordered within clock leaf groups, against hold repair
#
# Opens the clock stage's tree before its repair (clock_tree.odb), and runs
# the clock stage's hold repair (20 ps margin, placement estimates) either on
# the chains as stitched after global placement (ORDER=placement) or on the
# same chains regrouped by the clock net that drives them (ORDER=leaf, the
# procedure of flow/scan_order.tcl). Prints the scan
# links' hold misses before repair, the scan wire length (half perimeter of
# the links) and the hold buffers that repair inserted. Writes nothing.
#
#   FLOW_BUILD=build/flow ORDER=leaf openroad -exit scripts/scan_order_trial.tcl
source flow/setup.tcl
open_stage clock_tree
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set order placement
if {[info exists ::env(ORDER)]} { set order $::env(ORDER) }
if {$order ni {placement leaf}} { error "ORDER must be placement or leaf, not $order" }

source flow/scan_order.tcl

# Scan links: each flop's SI pin and the wire length from its predecessor
proc scan_figures {} {
  set misses 0
  set worst 1e9
  set length 0.0
  set longest 0.0
  for {set index 0} {$index < 16} {incr index} {
    lassign [chain_flops $index] flops last
    set previous ""
    foreach flop $flops {
      set slack [get_property [get_pins [$flop getName]/SI] slack_min]
      if {$slack < 0} { incr misses }
      if {$slack < $worst} { set worst $slack }
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        set link [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set length [expr {$length + $link}]
        if {$link > $longest} { set longest $link }
      }
      set previous $flop
    }
  }
  return [list $misses $worst $length $longest]
}

estimate_parasitics -placement
lassign [scan_figures] misses worst length longest
puts [format "as stitched: %d scan-in hold misses at FF, worst %.1f ps, link length %.0f um, longest link %.1f um" $misses $worst $length $longest]

if {$order eq "leaf"} {
  regroup_chains
  estimate_parasitics -placement
  lassign [scan_figures] misses worst length longest
  puts [format "grouped by leaf: %d scan-in hold misses at FF, worst %.1f ps, link length %.0f um, longest link %.1f um" $misses $worst $length $longest]
}

set before [llength [$block getInsts]]
set start [clock seconds]
repair_timing -hold -hold_margin 20
set added [expr {[llength [$block getInsts]] - $before}]
lassign [scan_figures] misses worst length
puts [format "order %s: hold repair inserted %d cells in %d s; after it %d scan-in hold misses, worst %.1f ps, hold WNS %.1f ps at FF" \
  $order $added [expr {[clock seconds] - $start}] $misses $worst [sta::worst_slack -corner ff -min]]
