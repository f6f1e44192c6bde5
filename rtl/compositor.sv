// The compositor picks each pixel of a filtered pair from the foreground and background
// layers. Foreground wins where it is present and not behind the background, otherwise
// the background shows, or the fill colour where the background is older than the limit.
// The age comparison arrives already made, as the stale flag from the background lane.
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

  // pixel choice
  logic [59:0] pair_next;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : choose
    logic front;

    assign front = fg_present[pixel] & (fg_depth[16 * pixel +: 16] <= bg_depth[16 * pixel +: 16]);
    assign pair_next[30 * pixel +: 30] = front ? fg_color[30 * pixel +: 30] : (bg_stale[pixel] ? fill_color : bg_color[30 * pixel +: 30]);
  end

  // result register
  logic clk_pair;

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (rst | in_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    comp_pair <= pair_next;
  end

  // result valid
  logic clk_valid;

  clock_gate u_gate_valid (
    .clk        (clk),
    .enable     (rst | in_valid | comp_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (rst) begin
      comp_valid <= 1'b0;
    end else begin
      comp_valid <= in_valid;
    end
  end

endmodule
