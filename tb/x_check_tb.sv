// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps

module x_check_tb;

  localparam realtime RESET_MIN_NS = 40.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int REG_TIMEOUT = 100;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  always begin
    #3.71 reg_clk = 1'b1;
    #5.0 reg_clk = 1'b0;
    #1.29;
  end

  // Ports
  logic         cam_valid = 1'b0;
  wire          cam_ready;
  logic [63:0]  cam_data = '0;
  logic         bg_valid = 1'b0;
  wire          bg_ready;
  logic [63:0]  bg_data = '0;
  wire          layer_valid;
  logic         layer_ready = 1'b1;
  wire [127:0]  layer_data;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [511:0] fill_data = '0;
  logic         mesh_valid = 1'b0;
  wire          mesh_ready;
  logic [63:0]  mesh_data = '0;
  wire          pix_valid;
  logic         pix_ready = 1'b1;
  wire [59:0]   pix_data;
  wire [15:0]   pix_tag;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  tapiolite dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_data(cam_data),
    .bg_valid(bg_valid),
    .bg_ready(bg_ready),
    .bg_data(bg_data),
    .layer_valid(layer_valid),
    .layer_ready(layer_ready),
    .layer_data(layer_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .mesh_valid(mesh_valid),
    .mesh_ready(mesh_ready),
    .mesh_data(mesh_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  string names [23] = '{"cam_ready", "bg_ready", "layer_valid", "fill_ready", "mesh_ready", "pix_valid", "reg_ack",
                        "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]",
                        "scan_out[10]", "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  wire [22:0] controls = {cam_ready, bg_ready, layer_valid, fill_ready, mesh_ready, pix_valid, reg_ack, scan_out};

  bit checking = 1'b0;
  int samples = 0;
  int errors = 0;
  string phase = "reset";

  always @(negedge clk or negedge reg_clk) begin
    if (checking) begin
      samples++;
      for (int n = 0; n < 23; n++) begin
        if (controls[22 - n] !== 1'b0 && controls[22 - n] !== 1'b1) begin
          errors++;
          if (errors <= 20)
            $display("ERROR at %0.3f ns (%s): %s is %b", $realtime, phase, names[n], controls[22 - n]);
        end
      end
    end
  end

  // Transfers seen at each edge
  bit cam_took = 1'b0;
  bit bg_took = 1'b0;
  bit fill_took = 1'b0;
  bit mesh_took = 1'b0;
  int cam_moved = 0;
  int fill_moved = 0;
  int mesh_moved = 0;
  int layer_moved = 0;
  int pix_moved = 0;

  always @(posedge clk) begin
    cam_took = cam_valid === 1'b1 && cam_ready === 1'b1;
    bg_took = bg_valid === 1'b1 && bg_ready === 1'b1;
    fill_took = fill_valid === 1'b1 && fill_ready === 1'b1;
    mesh_took = mesh_valid === 1'b1 && mesh_ready === 1'b1;
    cam_moved += int'(cam_took);
    fill_moved += int'(fill_took);
    mesh_moved += int'(mesh_took);
    layer_moved += int'(layer_valid === 1'b1 && layer_ready === 1'b1);
    pix_moved += int'(pix_valid === 1'b1 && pix_ready === 1'b1);
  end

  // Register access, four-phase
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= REG_TIMEOUT) begin
      errors++;
      $display("ERROR register access to %h not acknowledged", address);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Random traffic on every stream
  int seed = 7;

  // A source offers a new beat, or none, once its last one has moved.
  task automatic traffic_cycle();
    @(negedge clk);
    if (!cam_valid || cam_took) begin
      cam_valid = ($random(seed) & 3) != 0;
      cam_data = {$random(seed), $random(seed)};
    end
    if (!bg_valid || bg_took) begin
      bg_valid = ($random(seed) & 3) != 0;
      bg_data = {$random(seed), $random(seed)};
    end
    if (!fill_valid || fill_took) begin
      fill_valid = ($random(seed) & 3) != 0;
      for (int w = 0; w < 16; w++)
        fill_data[32 * w +: 32] = $random(seed);
    end
    if (!mesh_valid || mesh_took) begin
      mesh_valid = ($random(seed) & 3) != 0;
      // Corners stay inside the window, so most pairs filter real texels.
      mesh_data = {$random(seed), $random(seed)} & 64'h07FF_07FF_07FF_07FF;
    end
    layer_ready = ($random(seed) & 7) != 0;
    pix_ready = ($random(seed) & 7) != 0;
  endtask

  // Sequence
  initial begin
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES)
      @(negedge clk);

    phase = "configuration";
    reg_access(1'b1, 8'h02, 32'd2);
    reg_access(1'b1, 8'h01, 32'd3);

    phase = "traffic";
    repeat (TRAFFIC_CYCLES)
      traffic_cycle();

    phase = "drain";
    cam_valid = 1'b0;
    bg_valid = 1'b0;
    fill_valid = 1'b0;
    mesh_valid = 1'b0;
    layer_ready = 1'b1;
    pix_ready = 1'b1;
    repeat (IDLE_CYCLES)
      @(negedge clk);
    reg_access(1'b0, 8'h06, 32'd0);

    $display("transfers: camera %0d, fill %0d, mesh %0d, layers %0d, pixels %0d", cam_moved, fill_moved, mesh_moved,
             layer_moved, pix_moved);
    $display("%0d samples of %0d control outputs", samples, 23);
    if (layer_moved == 0 || pix_moved == 0) begin
      errors++;
      $display("ERROR the traffic phase moved no layers beat or no pixel pair");
    end
    if (errors == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d unknown samples or errors", errors);
    $finish;
  end

endmodule
