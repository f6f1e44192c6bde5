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

# clk: reset and scan
set_input_delay {*}$core_clock -max 445 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and enters only through its synchronizer, so its path
# is bounded to one core cycle from the pin instead of timed against clk.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset pin; the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]

# reg_clk: register port
set_input_delay {*}$register_clock -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# reg_clk: reset
set_input_delay {*}$register_clock -max 445 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]

# reg_rst_n is asynchronous and enters only through its synchronizer, so its
# path is bounded to one core cycle from the pin.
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
