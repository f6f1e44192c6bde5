# Functional mode (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift off: every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use: the scan bypass of rst_n and reg_rst_n is off.
set_case_analysis 0 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# clk: camera in
set_input_delay {*}$core_clock -max 445 [get_ports {cam_valid cam_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cam_valid cam_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports cam_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cam_ready]

# clk: old background in
set_input_delay {*}$core_clock -max 445 [get_ports {bg_valid bg_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {bg_valid bg_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports bg_ready]
set_output_delay {*}$core_clock -min 0 [get_ports bg_ready]

# clk: layers out
set_input_delay {*}$core_clock -max 445 [get_ports layer_ready]
set_input_delay {*}$core_clock -min 0 [get_ports layer_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {layer_valid layer_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {layer_valid layer_data[*]}]

# clk: window fill in
set_input_delay {*}$core_clock -max 445 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# clk: mesh in
set_input_delay {*}$core_clock -max 355 [get_ports {mesh_valid mesh_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {mesh_valid mesh_data[*]}]
set_output_delay {*}$core_clock -max 355 [get_ports mesh_ready]
set_output_delay {*}$core_clock -min 0 [get_ports mesh_ready]

# clk: pixels out
set_input_delay {*}$core_clock -max 355 [get_ports pix_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pix_ready]
set_output_delay {*}$core_clock -max 355 [get_ports {pix_valid pix_data[*] pix_tag[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {pix_valid pix_data[*] pix_tag[*]}]

# clk: scan, chains 0 to 14
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$core_clock -max 445 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# clk: reset
# rst_n is asynchronous and enters only through its synchronizer, so its path
# is bounded to one core cycle from the pin instead of timed against clk. Its
# input delay counts from the clock edge itself, because the bound ignores
# clock latency and the mean arrival would add the tree's latency to it.
set_input_delay -clock clk -max 445 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset pin; the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]

# reg_clk: register port
set_input_delay {*}$register_clock -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# reg_clk: scan, chain 15
set_input_delay {*}$register_clock -max 445 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# reg_clk: reset
# reg_rst_n is asynchronous and enters only through its synchronizer, so its
# path is bounded to one core cycle from the pin, with its input delay from
# the clock edge as for rst_n.
set_input_delay -clock reg_clk -max 445 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on the asynchronous reset pin; the synchronizer resolves it.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request level and each reset level reach clk through a two-flop
# synchronizer, and the request's address and data are held until the
# acknowledge, so only their skew matters: bounded to one core cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level and the core reset level reach reg_clk through a
# two-flop synchronizer, and the read data is held until the acknowledge
# falls, so only their skew matters: bounded to one core cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
