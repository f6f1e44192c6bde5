// Classify and blend. A pixel issues when its camera texel, its old background texel
// and its tile's split are all present and the layer queue has a slot reserved for
// it. The first stage takes the blend difference shifted by k, the second adds it to
// the old value with half-up rounding, and the result goes to the layer queue in the
// cycle after. Foreground pixels keep the old background and age it.
module decomp_classify (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bg_valid,
  // R, G, B, depth and age only; the other background bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  bg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bg_ready_q,
  input  logic         pixel_valid,
  input  logic [49:0]  pixel_data,
  output logic         pixel_pop,
  input  logic         split_valid,
  input  logic [3:0]   split_threshold,
  input  logic [2:0]   split_blend_k,
  input  logic         credit_return,
  output logic         result_valid,
  output logic [100:0] result_data
);

  // The credit loop is four cycles: issue, blend, layer register, and the
  // registered transfer that returns the slot.
  localparam logic [2:0] CREDITS = 3'd4;

  logic        issue;
  logic        take;
  logic        control_clk;
  logic        pin_clk;
  logic        difference_clk;
  logic        blend_clk;

  logic [53:0] pin_texel;
  logic        pin_valid;
  logic [53:0] old_texel;
  logic [1:0]  old_count;
  logic        old_valid;
  logic [2:0]  old_space;
  logic [6:0]  split;
  logic        split_present;

  logic [2:0]  credit;
  logic        credit_present;
  logic [2:0]  credit_next;
  logic [7:0]  pixel_count;
  logic        last_pixel;

  logic [45:0] issue_camera;
  logic [53:0] issue_old;
  logic        issue_foreground;
  logic [2:0]  issue_k;
  logic        issue_valid;

  logic [2:0][10:0] color_difference;
  logic [2:0][11:0] color_step;
  logic [16:0]      depth_difference;
  logic [17:0]      depth_step;
  logic [7:0]       aged;

  logic [2:0][11:0] blend_color_step;
  logic [17:0]      blend_depth_step;
  logic [45:0]      blend_old;
  logic [45:0]      blend_foreground;
  logic             blend_is_foreground;
  logic [7:0]       blend_age;

  logic [45:0]      background;

  // issue
  assign issue = pixel_valid && old_valid && split_present && (credit_present || credit_return);
  assign pixel_pop = issue;

  // background pin register
  assign take = bg_valid && bg_ready_q;

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_texel <= bg_data[53:0];
  end

  // background queue
  decomp_fifo #(
    .WIDTH(54),
    .DEPTH(3)
  ) u_background_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(pin_valid),
    .push_data(pin_texel),
    .pop(issue),
    .head_data(old_texel),
    .count(old_count),
    .not_empty(old_valid)
  );

  // Ready opens while the queue can take the beat in the pin register, one
  // moving now and one more, counting no pop but the one issuing now.
  assign old_space = 3'(old_count) + 3'(pin_valid) + 3'(bg_ready_q);

  always_ff @(posedge clk) begin
    if (rst)
      bg_ready_q <= 1'b0;
    else
      bg_ready_q <= (old_space <= 3'd2 + 3'(issue));
  end

  // Split queue: last near bin and k of each tile. Three can wait, for the tile
  // in classify and the two behind it; a fourth tile cannot start ingest until
  // the second one's read-back is nearly done, which needs the first one issued.
  decomp_fifo #(
    .WIDTH(7),
    .DEPTH(3)
  ) u_split_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(split_valid),
    .push_data({split_blend_k, split_threshold}),
    .pop(issue && last_pixel),
    .head_data(split),
    /* verilator lint_off PINCONNECTEMPTY */
    .count(),
    /* verilator lint_on PINCONNECTEMPTY */
    .not_empty(split_present)
  );

  // layer credits and tile position
  assign credit_next = credit - 3'(issue) + 3'(credit_return);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(take || pin_valid || issue || credit_return || issue_valid || result_valid || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      credit <= CREDITS;
      credit_present <= 1'b1;
      pixel_count <= '0;
      last_pixel <= 1'b0;
      issue_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      pin_valid <= take;
      credit <= credit_next;
      credit_present <= (credit_next != '0);
      if (issue) begin
        pixel_count <= pixel_count + 1'b1;
        last_pixel <= (pixel_count == 8'd254);
      end
      issue_valid <= issue;
      result_valid <= issue_valid;
    end
  end

  // issue register
  clock_gate u_difference_gate (
    .clk(clk),
    .enable(issue || rst),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    issue_camera <= pixel_data[45:0];
    issue_old <= old_texel;
    issue_foreground <= (pixel_data[49:46] <= split[3:0]);
    issue_k <= split[6:4];
  end

  // Blend step (n - o + h) >> k is taken as (2 * (n - o) >>> k), and the next
  // stage adds it to 2 * o + 1 and halves, which rounds half up the same way.
  for (genvar c = 0; c < 3; c++) begin : g_color_step
    assign color_difference[c] = {1'b0, issue_camera[10*c +: 10]} - {1'b0, issue_old[10*c +: 10]};
    assign color_step[c] = $signed({color_difference[c], 1'b0}) >>> issue_k;
  end

  assign depth_difference = {1'b0, issue_camera[45:30]} - {1'b0, issue_old[45:30]};
  assign depth_step = $signed({depth_difference, 1'b0}) >>> issue_k;
  assign aged = (issue_old[53:46] == 8'd255) ? 8'd255 : issue_old[53:46] + 1'b1;

  clock_gate u_blend_gate (
    .clk(clk),
    .enable(issue_valid || rst),
    .test_enable(scan_en),
    .gated_clk(blend_clk)
  );

  // A foreground pixel takes a step of -1, which leaves the old value.
  always_ff @(posedge blend_clk) begin
    for (int c = 0; c < 3; c++)
      blend_color_step[c] <= issue_foreground ? '1 : color_step[c];
    blend_depth_step <= issue_foreground ? '1 : depth_step;
    blend_old <= issue_old[45:0];
    blend_foreground <= issue_foreground ? issue_camera : '0;
    blend_is_foreground <= issue_foreground;
    blend_age <= issue_foreground ? aged : 8'd0;
  end

  // blend sum
  for (genvar c = 0; c < 3; c++) begin : g_color_sum
    assign background[10*c +: 10] = 10'(({1'b0, blend_old[10*c +: 10], 1'b0} + blend_color_step[c] + 12'd1) >> 1);
  end

  assign background[45:30] = 16'(({1'b0, blend_old[45:30], 1'b0} + blend_depth_step + 18'd1) >> 1);

  // layer result: background age, background R G B depth, foreground flag,
  // foreground R G B depth
  assign result_data = {blend_age, background, blend_is_foreground, blend_foreground};

endmodule
