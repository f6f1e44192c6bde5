// Bad input for the four-state check: a reset synchronizer that never asserts in functional mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic port_rst
);

  assign rst = scan_mode & ~rst_n_in;
  assign port_rst = scan_mode & ~rst_n_in;

endmodule
