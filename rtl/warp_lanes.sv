// Warp lanes filter the foreground and background windows of each pixel pair and
// composite them. With LANES = 2 each layer has its own sampler lane and both run in
// lockstep. With LANES = 1 one lane takes the foreground read and then the background
// read a cycle later, and the foreground result waits one register for its background.
module warp_lanes #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          fg_read,
  input  logic          bg_read,
  input  logic [33:0]   fg_side,
  input  logic [33:0]   bg_side,
  input  logic [1023:0] fg_rdata,
  input  logic [1023:0] bg_rdata,
  input  logic [7:0]    age_limit,
  input  logic [29:0]   fill_color,
  output logic          comp_valid,
  output logic [59:0]   comp_pair
);

  logic [1:0]  fg_present;
  logic [59:0] fg_color;
  logic [31:0] fg_depth;
  logic [1:0]  bg_stale;
  logic [59:0] bg_color;
  logic [31:0] bg_depth;
  logic        pair_valid;

  if (LANES == 2) begin : two_lanes
    // foreground lane
    logic fg_valid;

    sampler_lane u_fg_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read       (fg_read),
      .read_layer (1'b0),
      .side       (fg_side),
      .rdata      (fg_rdata),
      .age_limit  (age_limit),
      .rdata_layer(),
      .out_valid  (fg_valid),
      .out_layer  (),
      .out_present(fg_present),
      .out_stale  (),
      .out_color  (fg_color),
      .out_depth  (fg_depth)
    );

    // background lane
    logic bg_valid;

    sampler_lane u_bg_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read       (bg_read),
      .read_layer (1'b1),
      .side       (bg_side),
      .rdata      (bg_rdata),
      .age_limit  (age_limit),
      .rdata_layer(),
      .out_valid  (bg_valid),
      .out_layer  (),
      .out_present(),
      .out_stale  (bg_stale),
      .out_color  (bg_color),
      .out_depth  (bg_depth)
    );

    assign pair_valid = fg_valid & bg_valid;
  end else begin : one_lane
    // shared lane input, foreground read first
    logic          lane_read;
    logic [33:0]   lane_side;
    logic [1023:0] lane_rdata;
    logic          rdata_layer;

    assign lane_read = fg_read | bg_read;
    assign lane_side = bg_read ? bg_side : fg_side;
    assign lane_rdata = rdata_layer ? bg_rdata : fg_rdata;

    // shared lane
    logic       lane_valid;
    logic       lane_layer;
    logic [1:0] lane_present;

    sampler_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .read       (lane_read),
      .read_layer (bg_read),
      .side       (lane_side),
      .rdata      (lane_rdata),
      .age_limit  (age_limit),
      .rdata_layer(rdata_layer),
      .out_valid  (lane_valid),
      .out_layer  (lane_layer),
      .out_present(lane_present),
      .out_stale  (bg_stale),
      .out_color  (bg_color),
      .out_depth  (bg_depth)
    );

    // foreground result held for its background
    logic clk_hold;

    clock_gate u_gate_hold (
      .clk        (clk),
      .enable     (rst | (lane_valid & ~lane_layer)),
      .test_enable(scan_en),
      .gated_clk  (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      fg_present <= lane_present;
      fg_color <= bg_color;
      fg_depth <= bg_depth;
    end

    assign pair_valid = lane_valid & lane_layer;
  end

  // composite
  compositor u_compositor (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .fg_present(fg_present),
    .fg_color  (fg_color),
    .fg_depth  (fg_depth),
    .bg_stale  (bg_stale),
    .bg_color  (bg_color),
    .bg_depth  (bg_depth),
    .fill_color(fill_color),
    .comp_valid(comp_valid),
    .comp_pair (comp_pair)
  );

endmodule
