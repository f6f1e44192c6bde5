# Share of flops behind a clock gate, from a mapped netlist
# Usage: NETLIST=build/flow/1_synth.v [TOP=tapiolite] openroad -exit scripts/check_clock_gating.tcl
source flow/config.tcl

set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
set limit_pct 90.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $top

# A flop is gated when its clock pin traces back, through buffers and
# inverters only, to the output of an integrated clock gate.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return ""
}

proc gated {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver == ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return 0
    }
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  return 0
}

set flops 0
set gated_flops 0
set ungated {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  if {$clock != "NULL" && [gated $clock]} {
    incr gated_flops
  } else {
    lappend ungated [$inst getName]
  }
}

if {$flops == 0} {
  puts "FAIL no flops found in $netlist"
  exit 1
}
set share [expr {100.0 * $gated_flops / $flops}]
puts [format "flops %d, behind a clock gate %d (%.1f%%)" $flops $gated_flops $share]
foreach name [lrange $ungated 0 19] {
  puts "  ungated $name"
}
if {$share < $limit_pct} {
  puts [format "FAIL clock-gated share %.1f%% below %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS clock-gated share %.1f%% (at least %.0f%%)" $share $limit_pct]
