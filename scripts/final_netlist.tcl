# Logic netlist of a routed database for simulation, without fill, decap and tap cells
set source $::env(DB)
if {![file exists $source]} {
  puts "FAIL no database $source"
  exit 1
}
read_db $source

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
