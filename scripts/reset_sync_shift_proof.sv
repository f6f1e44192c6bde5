// Proof harness for the shift-mode exception on the reset synchronizers
// (constraints/shift.sdc). With scan_mode = 1 both outputs of reset_sync must
// equal ~rst_n_in whatever its two flops hold; scripts/prove_shift_reset.tcl
// frees the flops' outputs and proves ok = 1 for every input and state.
module reset_sync_shift_proof (
  input  logic clk,
  input  logic rst_n_in,
  output logic ok
);

  logic rst;
  logic port_rst;

  reset_sync u_dut (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .scan_mode(1'b1),
    .rst      (rst),
    .port_rst (port_rst)
  );

  assign ok = (rst == ~rst_n_in) && (port_rst == ~rst_n_in);

endmodule
