// Bad case for scripts/prove_shift_reset.tcl: the port reset keeps the
// synchronized value in shift, so the first stage's capture would reach the
// port gates and the shift-mode exception would hide a real hold path.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic port_rst
);

  logic rst_sampled;

  sync_2ff u_sync (
    .clk(clk),
    .data_in(~rst_n_in),
    .data_out(rst_sampled)
  );

  assign rst = scan_mode ? ~rst_n_in : rst_sampled;
  assign port_rst = rst_sampled;

endmodule
