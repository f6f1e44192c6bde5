// Two-flop synchronizer
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic [WIDTH-1:0]             data_in,
  output logic [COPIES-1:0][WIDTH-1:0] data_out
);

  logic [WIDTH-1:0]             stage_1_q;
  logic [COPIES-1:0][WIDTH-1:0] stage_2_q;

  // Neither stage has a reset, because every chain in the block must keep
  // sampling while its own domain is in reset and show the other side's state
  // at release.
  always_ff @(posedge clk) begin
    stage_1_q <= data_in;
  end

  // Copies of the second stage all sample the one first stage, so they agree in
  // every cycle. They are kept flops, or synthesis merges them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : second_stage
    (* keep *)
    always_ff @(posedge clk) begin
      stage_2_q[copy] <= stage_1_q;
    end
  end

  assign data_out = stage_2_q;

endmodule
