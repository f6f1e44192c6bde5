// Reset synchronizer for one clock domain
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic port_rst
);

  logic rst_sampled;
  logic port_rst_sampled;

  // Assertion is synchronized as well as release, and there is no
  // asynchronous clear. A reset pin falling anywhere in the cycle then reaches
  // the port reset gates and the synchronous resets only through both flops.
  // The port gates get their own second-stage flop, so that the reset tree's
  // load does not sit in their output budget.
  sync_2ff #(
    .COPIES(2)
  ) u_sync (
    .clk(clk),
    .data_in(~rst_n_in),
    .data_out({port_rst_sampled, rst_sampled})
  );

  // scan shift bypass
  assign rst = scan_mode ? ~rst_n_in : rst_sampled;
  assign port_rst = scan_mode ? ~rst_n_in : port_rst_sampled;

endmodule
