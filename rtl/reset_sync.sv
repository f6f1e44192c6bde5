// Reset synchronizer for one clock domain
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic rst_sampled;

  // Assertion is synchronized as well as release, and there is no
  // asynchronous clear. A reset pin falling anywhere in the cycle then reaches
  // the port reset gates and the synchronous resets only through both flops.
  sync_2ff u_sync (
    .clk(clk),
    .data_in(~rst_n_in),
    .data_out(rst_sampled)
  );

  // scan shift bypass
  assign rst = scan_mode ? ~rst_n_in : rst_sampled;

endmodule
