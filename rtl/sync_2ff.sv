// Two-flop synchronizer
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_1_q;
  logic [WIDTH-1:0] stage_2_q;

  // Neither stage has a reset, because every chain in the block must keep
  // sampling while its own domain is in reset and show the other side's state
  // at release. The first stage feeds only the second, so a value that settles
  // late in the first stage reaches one flop and never two that could disagree.
  always_ff @(posedge clk) begin
    stage_1_q <= data_in;
    stage_2_q <= stage_1_q;
  end

  assign data_out = stage_2_q;

endmodule
