# Simulation models of the kit's cells, built by Yosys from their Liberty functions
# The clock gate has no function there: its model is sim/cells.
source flow/config.tcl

foreach lib [cell_libs TT {RVT LVT SLVT}] {
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(OUT)
