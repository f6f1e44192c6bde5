// Camera ingest. Each camera beat is registered at the pin, its depth bin is found
// in two stages (offset from the base, then shift and saturate), and the texel with
// its bin is written to its tile's buffer at the third edge after the pin register.
// The tile configuration is registered with the tile's first beat and travels with
// its pixels. A new tile opens only while decomp_en is set and its buffer is free.
module decomp_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cam_valid,
  // R, G, B and depth only; the other camera bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cam_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cam_ready_q,
  input  logic        decomp_en,
  input  logic [2:0]  blend_k,
  input  logic [15:0] depth_base,
  input  logic [3:0]  depth_shift,
  input  logic [1:0]  buffer_free,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [45:0] write_texel,
  output logic [3:0]  write_bin,
  output logic [7:0]  write_bin_not_above,
  output logic        write_last,
  output logic [2:0]  write_blend_k
);

  logic        take;
  logic        ready_taking;
  logic        ready_waiting;
  logic        position_clk;
  logic        pin_clk;
  logic        config_clk;
  logic        offset_clk;
  logic        bin_clk;

  logic [7:0]  pixel_count;
  logic        tile_buffer;
  logic        first_pixel;
  logic        last_pixel;

  logic [45:0] pin_texel;
  logic [7:0]  pin_address;
  logic        pin_buffer;
  logic        pin_valid;

  logic [15:0] config_base;
  logic [3:0]  config_shift;
  logic [2:0]  config_k;

  logic [16:0] depth_offset;
  logic [45:0] offset_texel;
  logic [15:0] offset_value;
  logic        offset_below;
  logic [3:0]  offset_shift;
  logic [2:0]  offset_k;
  logic [7:0]  offset_address;
  logic        offset_buffer;
  logic        offset_valid;

  logic [15:0] shifted_offset;
  logic [3:0]  bin;

  // Camera handshake. Ready is found from flops both for a beat moving now
  // and for none, and cam_valid only picks one, to keep the pin path short.
  assign take = cam_valid && cam_ready_q;
  assign ready_taking = !last_pixel || (decomp_en && buffer_free[!tile_buffer]);
  assign ready_waiting = !first_pixel || (decomp_en && buffer_free[tile_buffer]);

  always_ff @(posedge clk) begin
    if (rst)
      cam_ready_q <= 1'b0;
    else
      cam_ready_q <= take ? ready_taking : ready_waiting;
  end

  // tile position, clocked by each beat
  clock_gate u_position_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      pixel_count <= '0;
      tile_buffer <= 1'b0;
      first_pixel <= 1'b1;
      last_pixel <= 1'b0;
    end else begin
      pixel_count <= pixel_count + 1'b1;
      tile_buffer <= tile_buffer ^ last_pixel;
      first_pixel <= last_pixel;
      last_pixel <= (pixel_count == 8'd254);
    end
  end

  // stage valids
  // The three valid flops run on the free clock. A gate enabled from cam_valid
  // would take its clock ahead of the flops' and close inside the input budget.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      offset_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pin_valid <= take;
      offset_valid <= pin_valid;
      write_valid <= offset_valid;
    end
  end

  // pin register
  clock_gate u_pin_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_texel <= cam_data[45:0];
    pin_address <= pixel_count;
    pin_buffer <= tile_buffer;
  end

  // tile configuration, taken with the first beat
  clock_gate u_config_gate (
    .clk(clk),
    .enable((take && first_pixel) || rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_base <= depth_base;
    config_shift <= depth_shift;
    config_k <= blend_k;
  end

  // depth offset
  assign depth_offset = {1'b0, pin_texel[45:30]} - {1'b0, config_base};

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(pin_valid || rst),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_texel <= pin_texel;
    offset_value <= depth_offset[15:0];
    offset_below <= depth_offset[16];
    offset_shift <= config_shift;
    offset_k <= config_k;
    offset_address <= pin_address;
    offset_buffer <= pin_buffer;
  end

  // bin
  assign shifted_offset = offset_value >> offset_shift;

  assign bin = offset_below ? 4'd0 : (shifted_offset[15:4] != '0) ? 4'd15 : shifted_offset[3:0];

  clock_gate u_bin_gate (
    .clk(clk),
    .enable(offset_valid || rst),
    .test_enable(scan_en),
    .gated_clk(bin_clk)
  );

  // Flags for the candidate thresholds 4 to 11 of the histogram are registered
  // here, so that its counter gates open on flops.
  always_ff @(posedge bin_clk) begin
    write_texel <= offset_texel;
    write_bin <= bin;
    for (int i = 0; i < 8; i++)
      write_bin_not_above[i] <= (bin <= 4'(i + 4));
    write_last <= (offset_address == 8'd255);
    write_address <= offset_address;
    write_buffer <= offset_buffer;
    write_blend_k <= offset_k;
  end

endmodule
