# Bad case for scripts/check_floorplan.tcl: chain 4 loses its first link
set net [[$block findBTerm "scan_in\[4\]"] getNet]
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
