# Global placement, timing driven
source flow/setup.tcl
open_stage pdn

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl

# Timing-driven placement buffers nets; the new cells need their supplies.
global_connect
write_db $build_dir/place_global.odb

estimate_parasitics -placement
report_stage place_global
