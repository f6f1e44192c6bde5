# Flow settings, by stage

# Design and kit
set design tapiolite
set lanes 2
# A second build (another outline or RTL) can run beside the main one.
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeram_256x64.lef]

# The macros have a typical view only, so both corners read it.
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib]
set macro_masters {fakeram7_64x256 fakeram_256x64}

# Liberty of one corner (SS or FF) for the given flavours (RVT LVT SLVT)
proc cell_libs {corner flavours} {
  global lib_dir
  set libs {}
  foreach vt $flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Synthesis
set clock_period_ps 889
set synth_flavours {RVT}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}

# DFFHQx4 has no scan twin, so flops map to DFFHQNx* and are swapped to SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Floorplan (um)
# The outline is derived in the plan from the cell area after the clock tree
# and routing: 1.5:1 at 56% utilization of the core.
set die_width 264.6
set die_height 176.4
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 1.08
set pin_edge_width 4.0
set tb_channel 10.0
set lane_area 1610
set middle_area 1643
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.62
set timing_flavours {RVT LVT SLVT}
