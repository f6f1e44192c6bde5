# Bad case for scripts/check_floorplan.tcl: pix_valid moved to the north edge
place_pin -pin_name pix_valid -layer M5 -location {120.012 159.916} -pin_size {0.024 0.168}
