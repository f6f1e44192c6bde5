# Flat synthesis of tapiolite to ASAP7 RVT at the SS corner
yosys -import
source flow/config.tcl

set rtl_files [lsort [split $::env(RTL_FILES)]]
set netlist $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# Cell and macro views
set libs [concat [cell_libs SS $synth_flavours] $macro_libs]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --ignore-assertions --top $design -G LANES=$lanes {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Register arrays become flops word by word before generic synthesis, so
# that their flops keep the RTL's word names. Left to synth, the memory pass
# widened u_address.fraction [4][2] x 6 to two words of 24 bits, and
# sign-off's RTL match, which pairs registers by name first, then paired the
# background u word with the foreground v word (flow-9: 296 registers
# reported as differing, 12 without a partner).
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis
# The stock full-adder map (FAx1, HAxp5) gave slow multipliers here, so adders
# go through the Kogge-Stone carry map and ABC instead.
synth -flatten -top $design -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
opt -purge

# Flops take the name of the register they hold, so that reports, scan and
# constraints can find them.
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [cell_libs SS $synth_flavours] end] {*}$dont_use_args
opt
setundef -zero

# Logic mapping
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $synth_buffer 0]"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib [cell_libs SS $synth_flavours] {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

# Reports
tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

proc count {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set total [count $design/t:*]
set buffers [count $design/t:BUFx*]
set inverters [count $design/t:INVx*]
set flops [count $design/t:DFF*]
set gates [count $design/t:ICG*]
set macros [count "$design/t:fakeram*"]
set logic [expr {$total - $buffers - $macros}]
set file [open $report_dir/synth_cells.txt w]
puts $file "cells $total"
puts $file "buffers $buffers"
puts $file "inverters $inverters"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $macros"
puts $file "logic_without_buffers $logic"
close $file

write_verilog -noattr -noexpr -nohex -nodec $netlist
