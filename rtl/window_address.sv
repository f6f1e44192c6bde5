// Window address. Each coordinate is clamped to the window, split into a texel position
// and a fraction, and each layer's pair gets a quad-aligned 4 x 4 window whose origin
// quad is registered with the positions. At issue the offsets in the window are formed
// and clamped to 2, the four bank addresses go to the port registers of the window
// store, and the origin parity, offsets and fractions are registered as the sideband
// that travels with the read into the lanes.
module window_address (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         coordinate_valid,
  input  logic [127:0] coordinate,
  input  logic         fg_issue,
  input  logic         bg_issue,
  output logic [23:0]  fg_read_address,
  output logic [23:0]  bg_read_address,
  output logic         fg_read,
  output logic         bg_read,
  output logic [33:0]  fg_side,
  output logic [33:0]  bg_side,
  output logic         edge_set,
  output logic         minify_set
);

  localparam logic [10:0] LAST_POSITION = 11'd1983;

  // Clamp stage
  logic       clamp_clk;
  logic [4:0] position [4][2];
  logic [5:0] fraction [4][2];
  logic [3:0] origin [4];
  logic       clamped;
  logic [7:0] clamp_hit;

  clock_gate u_clamp_gate (
    .clk        (clk),
    .enable     ((advance & coordinate_valid) | rst),
    .test_enable(scan_en),
    .gated_clk  (clamp_clk)
  );

  // Streams 0 and 1 are the foreground u and v, 2 and 3 the background u and v.
  for (genvar s = 0; s < 4; s++) begin : g_clamp
    logic [10:0] limited [2];
    logic [3:0]  lowest;

    for (genvar p = 0; p < 2; p++) begin : g_pixel
      logic [15:0] value;
      logic        below;
      logic        above;

      assign value = coordinate[32 * s + 16 * p +: 16];
      assign below = value[15];
      assign above = ~value[15] & (value[14:0] > 15'(LAST_POSITION));
      assign limited[p] = below ? 11'd0 : above ? LAST_POSITION : value[10:0];
      assign clamp_hit[2 * s + p] = below | above;
    end

    // The origin min(min(x0, x1) & ~1, 28) is kept as a quad index, from the quad
    // indices of the two positions.
    assign lowest = (limited[0][10:7] < limited[1][10:7]) ? limited[0][10:7] : limited[1][10:7];

    always_ff @(posedge clamp_clk) begin
      position[s][0] <= limited[0][10:6];
      position[s][1] <= limited[1][10:6];
      fraction[s][0] <= limited[0][5:0];
      fraction[s][1] <= limited[1][5:0];
      origin[s] <= (lowest == 4'd15) ? 4'd14 : lowest;
    end
  end

  always_ff @(posedge clamp_clk) begin
    clamped <= |clamp_hit;
  end

  // Offsets, bank addresses and sideband
  logic [1:0] offset [4][2];
  logic [7:0] offset_clamp;
  logic [2:0] near_half [4];
  logic [2:0] far_half [4];
  logic [33:0] side_next [2];
  logic [23:0] read_address [2];

  for (genvar s = 0; s < 4; s++) begin : g_offset
    for (genvar p = 0; p < 2; p++) begin : g_pixel
      logic [4:0] distance;

      assign distance = position[s][p] - {origin[s], 1'b0};
      assign offset_clamp[2 * s + p] = distance > 5'd2;
      assign offset[s][p] = offset_clamp[2 * s + p] ? 2'd2 : distance[1:0];
    end

    // Bank column or row 0 holds the even quad of the window, 1 the odd one.
    assign near_half[s] = origin[s][3:1] + 3'(origin[s][0]);
    assign far_half[s] = origin[s][3:1];
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    localparam int U = 2 * layer;
    localparam int V = 2 * layer + 1;

    assign side_next[layer] = {
      fraction[V][1], fraction[U][1], offset[V][1], offset[U][1],
      fraction[V][0], fraction[U][0], offset[V][0], offset[U][0],
      origin[V][0], origin[U][0]
    };

    // Bank {qy[0], qx[0]} at address {qy[3:1], qx[3:1]}
    assign read_address[layer] = {
      far_half[V], far_half[U],
      far_half[V], near_half[U],
      near_half[V], far_half[U],
      near_half[V], near_half[U]
    };
  end

  assign fg_read_address = read_address[0];
  assign bg_read_address = read_address[1];

  // Issue registers
  logic fg_side_clk;
  logic bg_side_clk;
  logic control_clk;

  clock_gate u_fg_side_gate (
    .clk        (clk),
    .enable     (fg_issue | rst),
    .test_enable(scan_en),
    .gated_clk  (fg_side_clk)
  );

  clock_gate u_bg_side_gate (
    .clk        (clk),
    .enable     (bg_issue | rst),
    .test_enable(scan_en),
    .gated_clk  (bg_side_clk)
  );

  always_ff @(posedge fg_side_clk) begin
    fg_side <= side_next[0];
  end

  always_ff @(posedge bg_side_clk) begin
    bg_side <= side_next[1];
  end

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (fg_issue | bg_issue | fg_read | bg_read | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // The pair's status pulses go out with its background read, its last one.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      fg_read <= 1'b0;
      bg_read <= 1'b0;
      edge_set <= 1'b0;
      minify_set <= 1'b0;
    end else begin
      fg_read <= fg_issue;
      bg_read <= bg_issue;
      edge_set <= bg_issue & clamped;
      minify_set <= bg_issue & (|offset_clamp);
    end
  end

endmodule
