// Tapiolite-LRP layered-depth passthrough reprojector, top level
module tapiolite #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic [63:0]  cam_data,

  input  logic         bg_valid,
  output logic         bg_ready,
  input  logic [63:0]  bg_data,

  output logic         layer_valid,
  input  logic         layer_ready,
  output logic [127:0] layer_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,

  input  logic         mesh_valid,
  output logic         mesh_ready,
  input  logic [63:0]  mesh_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [59:0]  pix_data,
  output logic [15:0]  pix_tag,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // scan_in is connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic        rst;
  logic        reg_rst;
  logic        port_rst;
  logic        reg_port_rst;

  logic        reg_ack_q;
  logic        req_level;
  logic        req_we;
  logic [7:0]  req_addr;
  logic [29:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        core_reset_level;

  logic        decomp_en;
  logic        warp_en;
  logic [2:0]  blend_k;
  logic [15:0] depth_base;
  logic [3:0]  depth_shift;
  logic [7:0]  age_limit;
  logic [29:0] fill_color;
  logic        edge_set;
  logic        minify_set;
  logic        decomp_tile_done;
  logic        warp_tile_done;

  logic        cam_ready_q;
  logic        bg_ready_q;
  logic        layer_valid_q;
  logic        fill_ready_q;
  logic        mesh_ready_q;
  logic        pix_valid_q;

  // resets
  reset_sync u_rst_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst(rst),
    .port_rst(port_rst)
  );

  reset_sync u_rst_reg (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .scan_mode(scan_mode),
    .rst(reg_rst),
    .port_rst(reg_port_rst)
  );

  // register port
  reg_frontend u_reg_frontend (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .scan_en(scan_en),
    .core_reset_level(core_reset_level),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack_q(reg_ack_q),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .core_reset_level(core_reset_level),
    .decomp_en(decomp_en),
    .warp_en(warp_en),
    .blend_k(blend_k),
    .depth_base(depth_base),
    .depth_shift(depth_shift),
    .age_limit(age_limit),
    .fill_color(fill_color),
    .edge_set(edge_set),
    .minify_set(minify_set),
    .decomp_tile_done(decomp_tile_done),
    .warp_tile_done(warp_tile_done)
  );

  // decomposition
  decomp_top u_decomp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cam_valid(cam_valid),
    .cam_data(cam_data),
    .cam_ready_q(cam_ready_q),
    .bg_valid(bg_valid),
    .bg_data(bg_data),
    .bg_ready_q(bg_ready_q),
    .layer_valid_q(layer_valid_q),
    .layer_data(layer_data),
    .layer_ready(layer_ready),
    .decomp_en(decomp_en),
    .blend_k(blend_k),
    .depth_base(depth_base),
    .depth_shift(depth_shift),
    .tile_done(decomp_tile_done)
  );

  // warp
  warp_top #(
    .LANES(LANES)
  ) u_warp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready_q(fill_ready_q),
    .mesh_valid(mesh_valid),
    .mesh_data(mesh_data),
    .mesh_ready_q(mesh_ready_q),
    .pix_valid_q(pix_valid_q),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .pix_ready(pix_ready),
    .warp_en(warp_en),
    .age_limit(age_limit),
    .fill_color(fill_color),
    .edge_set(edge_set),
    .minify_set(minify_set),
    .tile_done(warp_tile_done)
  );

  // Each handshake output is gated by its domain's reset one gate after the
  // flop, so a port stops offering or accepting as soon as the reset asserts.
  // The gates take the synchronizer's port copy, not the reset tree.
  assign cam_ready = cam_ready_q && !port_rst;
  assign bg_ready = bg_ready_q && !port_rst;
  assign layer_valid = layer_valid_q && !port_rst;
  assign fill_ready = fill_ready_q && !port_rst;
  assign mesh_ready = mesh_ready_q && !port_rst;
  assign pix_valid = pix_valid_q && !port_rst;
  assign reg_ack = reg_ack_q && !reg_port_rst;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
