# Scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift on: every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed: rst_n and reg_rst_n drive the resets directly.
set_case_analysis 1 [get_ports scan_mode]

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

# clk: streams, reset and chains 0 to 14
set core_inputs [get_ports {cam_valid cam_data[*] bg_valid bg_data[*] layer_ready fill_valid fill_data[*]
  mesh_valid mesh_data[*] pix_ready rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set core_outputs [get_ports {cam_ready bg_ready layer_valid layer_data[*] fill_ready mesh_ready pix_valid
  pix_data[*] pix_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# reg_clk: register port, reset and chain 15
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Reset synchronizers: with scan_mode = 1, rst and port_rst follow the reset
# pins past both flops (rtl/reset_sync.sv), so whatever the first stages
# capture in shift reaches no register and no output, and their hold from
# the pins is false here. Proof: scripts/prove_shift_reset.tcl (make
# check-shift-reset), with a bad case that it rejects. The pins' hold to every
# other register stays timed.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_core.u_sync.stage_1_q_reg/D}]
# Same proof for the register port's synchronizer.
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins {u_rst_reg.u_sync.stage_1_q_reg/D}]

# Crossings between clk and reg_clk
# The two clocks stay unrelated in shift, and chains never cross between
# them, so the functional crossings keep only a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
