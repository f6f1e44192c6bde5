# Bad case for scripts/check_floorplan.tcl: a flop in the middle of chain 0
# is moved to the far corner of the core, so its two links run across the die
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set flop "NULL"
for {set step 0} {$step < 300} {incr step} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq "NULL"} break
  set net $next
}
set core [$block getCoreArea]
$flop setLocation [expr {[$core xMax] - 2000}] [expr {[$core yMax] - 2000}]
