# Floorplan: outline, macros, pins, taps and keep-outs
source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/func.sdc

# Synthesis buffers go; repair_design buffers again from placement.
remove_buffers

# Outline
# The core starts 2.16 um up, a multiple of both the row (0.27) and the M4
# track pitch (0.048), so macros flush with it have their pins on track.
set core_x0 $core_margin
set core_y0 [expr {2 * $core_margin}]
set core_x1 [expr {$die_width - $core_margin}]
set row_count [expr {int(($die_height - 2 * $core_y0) / 0.27)}]
set core_y1 [expr {$core_y0 + $row_count * 0.27}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Macros, found by instance name
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_(fg|bg)_bank_([0-3])\.u_ram$} $name -> layer index]} {
    dict set banks $layer$index $name
  } elseif {[regexp {u_tile_buffer_([01])\.u_ram$} $name -> index]} {
    dict set buffers $index $name
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 2} {
  error "expected 8 window banks and 2 tile buffers, found [dict size $banks] and [dict size $buffers]"
}
set bank_width [ord::dbu_to_microns [[[$block findInst [dict get $banks fg0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [dict get $banks fg0]] getMaster] getHeight]]
set buffer_width [ord::dbu_to_microns [[[$block findInst [dict get $buffers 0]] getMaster] getWidth]]
set buffer_height [ord::dbu_to_microns [[[$block findInst [dict get $buffers 0]] getMaster] getHeight]]

# Channel widths
# The four bank columns take 4 x 33.25 = 133 um of the 262.44 um core,
# which leaves 129.44 um for the fg lane channel, the middle region and the
# bg lane channel. In flow-7 (after the tree) the band beside the columns
# held 1,610 um2 of cells in each lane channel and 1,643 um2 in the middle
# region; the middle region, 32.5 um wide, sat at the placement density while
# the 48.5 um lane channels were a third full. Each lane channel keeps its two
# 4 um pin-edge strips, and the rest is shared in proportion to those areas:
# a lane channel is then 8 + 113.44 x 1610 / 4863 = 45.5 um and the middle
# region 38.4 um, at equal density in both.
set free_width [expr {$core_x1 - $core_x0 - 4 * $bank_width}]
set shared_width [expr {$free_width - 4 * $pin_edge_width}]
set lane_width [expr {floor((2 * $pin_edge_width + $shared_width * $lane_area / (2 * $lane_area + $middle_area)) / 0.054) * 0.054}]
set middle_width [expr {$free_width - 2 * $lane_width}]
puts [format "channels: free %.2f um, lane %.2f um, middle %.2f um" $free_width $lane_width $middle_width]

# Bank columns
# Each column puts its pin edge (the left edge in R0) against its lane
# channel: FG0/FG2 and BG0/BG2 mirrored, FG1/FG3 and BG1/BG3 not.
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $bank_width + $lane_width}] \
  [expr {$core_x0 + 2 * $bank_width + $lane_width + $middle_width}] \
  [expr {$core_x1 - $bank_width}]]
# The upper bank stands six M4 tracks (0.288 um) above the lower one: stacked
# flush, the access wire of the upper bank's lowest pin (rdata[0]) broke M4
# spacing to the lower bank's obstruction (flow-7, four router markers).
set bank_gap 0.288
set columns {{fg0 fg2 MY} {fg1 fg3 R0} {bg0 bg2 MY} {bg1 bg3 R0}}
foreach column $columns x $column_x {
  lassign $column upper lower orientation
  place_macro -macro_name [dict get $banks $lower] -location [list $x $core_y0] -orientation $orientation
  place_macro -macro_name [dict get $banks $upper] -location [list $x [expr {$core_y0 + $bank_height + $bank_gap}]] -orientation $orientation
}
set bank_top [expr {$core_y0 + 2 * $bank_height + $bank_gap}]

# Tile buffers
# Flush with the north and west core edges under the camera and layer pins,
# pin edges facing each other across the ingest and classify channel.
# The macro's origin snaps to the 0.048 um track grid, so it is rounded
# down to stay inside the core.
set buffer_y [expr {floor(($core_y1 - $buffer_height) / 0.048) * 0.048}]
set buffer_x1 [expr {$core_x0 + $buffer_width + $tb_channel}]
place_macro -macro_name [dict get $buffers 0] -location [list $core_x0 $buffer_y] -orientation MY
place_macro -macro_name [dict get $buffers 1] -location [list $buffer_x1 $buffer_y] -orientation R0
set buffer_east [expr {$buffer_x1 + $buffer_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# Each interface is spread evenly over its stretch of edge, in the order of
# its data: camera, background and layers over the tile buffers at the west
# end of the north edge, fill from the fg lane channel to the end of the bg
# lane channel, mesh and pixels under the middle region, and the register
# port, clocks, resets and scan on the east edge beside the north band.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins on tracks from one end of a stretch of edge to the other
proc spread_pins {pins edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north { place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $along [expr {$die_height - 0.084}]] -pin_size {0.024 0.168} }
      south { place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $along 0.084] -pin_size {0.024 0.168} }
      east { place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.084}] $along] -pin_size {0.168 0.024} }
    }
    incr index
  }
}

set north_decomp [concat cam_valid cam_ready [bus cam_data 64] bg_valid bg_ready [bus bg_data 64] \
  layer_valid layer_ready [bus layer_data 128]]
set north_fill [concat fill_valid fill_ready [bus fill_data 512]]
spread_pins $north_decomp north $core_x0 $buffer_east
spread_pins $north_fill north [expr {$buffer_east + 2}] [lindex $column_x 3]

set middle_west [expr {[lindex $column_x 1] + $bank_width}]
set middle_east [lindex $column_x 2]
set south_mesh_pix [concat mesh_valid mesh_ready [bus mesh_data 64] pix_valid pix_ready [bus pix_data 60] [bus pix_tag 16]]
spread_pins $south_mesh_pix south $middle_west $middle_east

# East pins run from north to south.
set east_pins [concat reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
  reg_clk reg_rst_n clk rst_n scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]
spread_pins [lreverse $east_pins] east [expr {$bank_top + 2}] [expr {$core_y1 - 1}]

# Keep-outs
# Rows stop 1.08 um short of every macro, which leaves the M4 pin edges room
# for their escape vias and keeps no sliver rows without taps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each bank edge brings 521 pins to its channel in 46.8 um, so the 4 um of
# rows along it get a soft blockage: global placement leaves it to the wires
# turning there, and legalisation and repair may still use it.
foreach x $column_x orientation {MY R0 MY R0} {
  if {$orientation eq "MY"} {
    set edge [expr {$x + $bank_width + $macro_halo}]
    create_blockage -region [list $edge $core_y0 [expr {$edge + $pin_edge_width}] $bank_top] -soft
  } else {
    set edge [expr {$x - $macro_halo}]
    create_blockage -region [list [expr {$edge - $pin_edge_width}] $core_y0 $edge $bank_top] -soft
  }
}

source flow/scan_swap.tcl
write_db $build_dir/floorplan.odb
