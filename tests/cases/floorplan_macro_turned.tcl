# Bad case for scripts/check_floorplan.tcl: FG1 mirrored, its pins facing the middle region
set bank [$block findInst u_warp.u_store.u_fg_bank_1.u_ram]
$bank setPlacementStatus PLACED
$bank setOrient MY
