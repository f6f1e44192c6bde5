# Bad case for scripts/check_floorplan.tcl: one signal net gets a wire on M8,
# above the signal layers, as a routed database would show it
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
