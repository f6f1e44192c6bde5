// Register file on clk. The synchronized request level performs one read or
// write and raises the completion level, which falls once the request level has
// fallen. After a core reset the handshake waits until it sees the request level
// low, so a request raised before the reset is never performed after it, and the
// register port sees this recovery state as the core reset level. Read data waits
// in a hold register that only a read loads.
module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [29:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        core_reset_level,
  output logic        decomp_en,
  output logic        warp_en,
  output logic [2:0]  blend_k,
  output logic [15:0] depth_base,
  output logic [3:0]  depth_shift,
  output logic [7:0]  age_limit,
  output logic [29:0] fill_color,
  input  logic        edge_set,
  input  logic        minify_set,
  input  logic        decomp_tile_done,
  input  logic        warp_tile_done
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BLEND = 8'h02;
  localparam logic [7:0] ADDR_DEPTH_RANGE = 8'h03;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_FILL_COLOR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_DECOMP_TILES = 8'h07;
  localparam logic [7:0] ADDR_WARP_TILES = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h544C5201;

  logic        req_seen;
  logic        perform;
  logic        write;
  logic        read;
  logic        ctrl_write;
  logic        blend_write;
  logic        depth_range_write;
  logic        age_limit_write;
  logic        fill_color_write;
  logic        status_write;
  logic [1:0]  status_clear;
  logic [1:0]  status_set;
  logic [1:0]  status;
  logic [31:0] decomp_tiles;
  logic        decomp_tiles_carry;
  logic [31:0] warp_tiles;
  logic        warp_tiles_carry;
  logic [31:0] read_value;
  logic        ctrl_clk;
  logic        blend_clk;
  logic        depth_range_clk;
  logic        age_limit_clk;
  logic        fill_color_clk;
  logic        status_clk;
  logic        decomp_tiles_clk;
  logic        warp_tiles_clk;
  logic        rdata_clk;

  // request crossing
  sync_2ff u_req_sync (
    .clk(clk),
    .data_in(req_level),
    .data_out(req_seen)
  );

  // handshake
  assign perform = req_seen && !ack_level && !core_reset_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
      core_reset_level <= 1'b1;
    end else begin
      ack_level <= perform || (ack_level && req_seen);
      core_reset_level <= core_reset_level && req_seen;
    end
  end

  // access decode
  assign write = perform && req_we;
  assign read = perform && !req_we;
  assign ctrl_write = write && req_addr == ADDR_CTRL;
  assign blend_write = write && req_addr == ADDR_BLEND;
  assign depth_range_write = write && req_addr == ADDR_DEPTH_RANGE;
  assign age_limit_write = write && req_addr == ADDR_AGE_LIMIT;
  assign fill_color_write = write && req_addr == ADDR_FILL_COLOR;
  assign status_write = write && req_addr == ADDR_STATUS;

  // CTRL
  clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_write || rst),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      decomp_en <= 1'b0;
      warp_en <= 1'b0;
    end else begin
      decomp_en <= req_wdata[0];
      warp_en <= req_wdata[1];
    end
  end

  // BLEND
  clock_gate u_blend_gate (
    .clk(clk),
    .enable(blend_write || rst),
    .test_enable(scan_en),
    .gated_clk(blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (rst)
      blend_k <= 3'd2;
    else
      blend_k <= req_wdata[2:0];
  end

  // DEPTH_RANGE
  clock_gate u_depth_range_gate (
    .clk(clk),
    .enable(depth_range_write || rst),
    .test_enable(scan_en),
    .gated_clk(depth_range_clk)
  );

  always_ff @(posedge depth_range_clk) begin
    if (rst) begin
      depth_base <= 16'd0;
      depth_shift <= 4'd12;
    end else begin
      depth_base <= req_wdata[15:0];
      depth_shift <= req_wdata[19:16];
    end
  end

  // AGE_LIMIT
  clock_gate u_age_limit_gate (
    .clk(clk),
    .enable(age_limit_write || rst),
    .test_enable(scan_en),
    .gated_clk(age_limit_clk)
  );

  always_ff @(posedge age_limit_clk) begin
    if (rst)
      age_limit <= 8'd32;
    else
      age_limit <= req_wdata[7:0];
  end

  // FILL_COLOR
  clock_gate u_fill_color_gate (
    .clk(clk),
    .enable(fill_color_write || rst),
    .test_enable(scan_en),
    .gated_clk(fill_color_clk)
  );

  always_ff @(posedge fill_color_clk) begin
    if (rst)
      fill_color <= 30'd0;
    else
      fill_color <= req_wdata[29:0];
  end

  // STATUS, write 1 to clear, a set in the same cycle wins
  assign status_clear = status_write ? req_wdata[1:0] : 2'b00;
  assign status_set = {minify_set, edge_set};

  clock_gate u_status_gate (
    .clk(clk),
    .enable(status_write || edge_set || minify_set || rst),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst)
      status <= 2'b00;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // tile counters
  // Each counter is split at bit 8. The carry flag is set exactly while the low
  // byte is 255, so the upper 24 bits step in the same cycle as a full 32-bit
  // increment would, but their carry starts at a flop instead of eight bits down.
  clock_gate u_decomp_tiles_gate (
    .clk(clk),
    .enable(decomp_tile_done || rst),
    .test_enable(scan_en),
    .gated_clk(decomp_tiles_clk)
  );

  always_ff @(posedge decomp_tiles_clk) begin
    if (rst) begin
      decomp_tiles <= 32'd0;
      decomp_tiles_carry <= 1'b0;
    end else begin
      decomp_tiles[7:0] <= decomp_tiles[7:0] + 8'd1;
      decomp_tiles_carry <= decomp_tiles[7:0] == 8'd254;
      if (decomp_tiles_carry)
        decomp_tiles[31:8] <= decomp_tiles[31:8] + 24'd1;
    end
  end

  clock_gate u_warp_tiles_gate (
    .clk(clk),
    .enable(warp_tile_done || rst),
    .test_enable(scan_en),
    .gated_clk(warp_tiles_clk)
  );

  always_ff @(posedge warp_tiles_clk) begin
    if (rst) begin
      warp_tiles <= 32'd0;
      warp_tiles_carry <= 1'b0;
    end else begin
      warp_tiles[7:0] <= warp_tiles[7:0] + 8'd1;
      warp_tiles_carry <= warp_tiles[7:0] == 8'd254;
      if (warp_tiles_carry)
        warp_tiles[31:8] <= warp_tiles[31:8] + 24'd1;
    end
  end

  // read data
  always_comb begin
    case (req_addr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CTRL:
        read_value = {30'd0, warp_en, decomp_en};
      ADDR_BLEND:
        read_value = {29'd0, blend_k};
      ADDR_DEPTH_RANGE:
        read_value = {12'd0, depth_shift, depth_base};
      ADDR_AGE_LIMIT:
        read_value = {24'd0, age_limit};
      ADDR_FILL_COLOR:
        read_value = {2'd0, fill_color};
      ADDR_STATUS:
        read_value = {30'd0, status};
      ADDR_DECOMP_TILES:
        read_value = decomp_tiles;
      ADDR_WARP_TILES:
        read_value = warp_tiles;
      default:
        read_value = 32'd0;
    endcase
  end

  // A reset does not open the read data gate, because the register port may be
  // capturing the word at that moment.
  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= read_value;
  end

endmodule
