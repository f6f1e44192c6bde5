# Scan chains of a netlist, traced from scan_in to scan_out through SI pins
# Writes one line a chain to CHAINS: chain, flops, inversions modulo 2
source flow/config.tcl

set chains 16

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next stage of a chain behind a net: a scan input or the chain's scan_out,
# through buffers and inverters only
proc next_stage {net chain} {
  set found {}
  set open [list [list $net 0]]
  set steps 0
  while {[llength $open] > 0 && [incr steps] < 1000} {
    lassign [lindex $open end] net inversions
    set open [lrange $open 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName] $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && [output_net $inst] ne "NULL"} {
        lappend open [list [output_net $inst] $inversions]
      } elseif {[regexp {^INV} $master] && [output_net $inst] ne "NULL"} {
        lappend open [list [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Trace each chain
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  incr flops [regexp {^(DFF|SDF)} $master]
  incr scan_flops [regexp {^SDF} $master]
}

set table [open $::env(CHAINS) w]
set chained 0
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set inversions 0
  while {$net ne "NULL"} {
    set found [next_stage $net $chain]
    if {[llength $found] != 1} {
      puts "FAIL chain $chain: [llength $found] ways on after $length flops ([lrange $found 0 3])"
      incr failed
      break
    }
    lassign [lindex $found 0] kind name stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      break
    }
    incr length
    incr inversions
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$length > $scan_flops} {
      puts "FAIL chain $chain: loops"
      incr failed
      break
    }
  }
  if {$net eq "NULL" || $length == 0} {
    puts "FAIL chain $chain: no flop between scan_in\[$chain\] and scan_out\[$chain\]"
    incr failed
  }
  puts [format "chain %2d: %4d flops, %s" $chain $length [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  puts $table "$chain $length [expr {$inversions % 2}]"
  incr chained $length
}
close $table

puts "flops $flops, scan flops $scan_flops, in chains $chained"
if {$failed > 0 || $chained == 0} {
  puts "FAIL $failed of $chains chains broken"
  exit 1
}
