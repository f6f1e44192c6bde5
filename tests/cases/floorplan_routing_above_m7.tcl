# Bad case for scripts/check_floorplan.tcl: signals allowed up to M8
set max_routing_layer M8
