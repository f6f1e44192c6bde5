// Bad input for the latency check: a compositor with three more register stages
module compositor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  fg_present,
  input  logic [59:0] fg_color,
  input  logic [31:0] fg_depth,
  input  logic [1:0]  bg_stale,
  input  logic [59:0] bg_color,
  input  logic [31:0] bg_depth,
  input  logic [29:0] fill_color,
  output logic        comp_valid,
  output logic [59:0] comp_pair
);

  logic [59:0] pair_next;
  logic [59:0] pair_stage [4];
  logic [3:0]  valid_stage;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : choose
    logic front;

    assign front = fg_present[pixel] & (fg_depth[16 * pixel +: 16] <= bg_depth[16 * pixel +: 16]);
    assign pair_next[30 * pixel +: 30] = front ? fg_color[30 * pixel +: 30] : (bg_stale[pixel] ? fill_color : bg_color[30 * pixel +: 30]);
  end

  always_ff @(posedge clk) begin
    valid_stage <= rst ? 4'b0000 : {valid_stage[2:0], in_valid};
    pair_stage[0] <= pair_next;
    for (int n = 1; n < 4; n++)
      pair_stage[n] <= pair_stage[n - 1];
  end

  assign comp_valid = valid_stage[3];
  assign comp_pair = pair_stage[3];

endmodule
