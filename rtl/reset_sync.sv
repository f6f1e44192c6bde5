// Reset synchronizer for one clock domain
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic port_rst
);

  logic rst_sampled;

  // Assertion is synchronized as well as release, and there is no
  // asynchronous clear. A reset pin falling anywhere in the cycle then reaches
  // the port reset gates and the synchronous resets only through both flops.
  // The one second-stage flop drives both the reset tree and the port gates:
  // a second copy of it would make the first stage feed two flops, which
  // could resolve a late change in different cycles.
  sync_2ff u_sync (
    .clk(clk),
    .data_in(~rst_n_in),
    .data_out(rst_sampled)
  );

  // scan shift bypass
  assign rst = scan_mode ? ~rst_n_in : rst_sampled;
  assign port_rst = scan_mode ? ~rst_n_in : rst_sampled;

endmodule
