// Warp sequencer. Pairs are generated in raster order once their tile's record has
// loaded and pass through five front stages (two for the row terms, two for the pixel
// positions, and the clamp) that all advance together. The pair in the clamp stage
// issues, that is loads the bank port and sideband registers, when its tile's fill has
// been written and an output slot is free; until then the front stages hold. The tile's
// last issue ends its reads and lets the next fill write the banks. With one lane a pair
// issues its foreground read and then its background read in the next cycle.
module warp_sequencer #(
  parameter int LANES = 2,
  parameter int QUEUE_SLOTS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        record_loaded,
  output logic        record_take,
  input  logic [15:0] record_tag,
  input  logic        write_move,
  input  logic [7:0]  write_beat,
  output logic        last_pair_next,
  output logic        last_pair_done,
  output logic        advance,
  output logic        pair_start,
  output logic        pair_valid,
  output logic [6:0]  next_pair,
  output logic        row_partial_valid,
  output logic        row_valid,
  output logic        pixel_partial_valid,
  output logic        coordinate_valid,
  output logic        fg_issue,
  output logic        bg_issue,
  input  logic        transfer,
  input  logic [7:0]  age_limit,
  input  logic [29:0] fill_color,
  output logic [7:0]  lanes_age_limit,
  output logic [29:0] lanes_fill_color,
  output logic [15:0] lanes_tag
);

  logic [6:0] pair;
  logic [5:1] stage_first;
  logic [5:1] stage_last;
  logic       clamp_valid;
  logic       clamp_first;
  logic       clamp_last;
  logic       reads_open;
  logic       phase;
  logic [3:0] outstanding;
  logic       slots_full;
  logic       credit;

  // Issue and advance
  assign credit = ~slots_full | transfer;
  assign fg_issue = clamp_valid & reads_open & credit & ~phase;
  assign bg_issue = (LANES == 2) ? fg_issue : phase;
  assign advance = ~clamp_valid | bg_issue;
  assign pair_start = (next_pair != 7'd0) | record_loaded;

  assign last_pair_done = bg_issue & clamp_last;
  assign last_pair_next = advance ? (coordinate_valid & stage_last[4]) : (clamp_valid & clamp_last);

  // A tile's first pair takes the next record into the active one as it enters.
  assign record_take = advance & pair_start & (next_pair == 7'd0);

  // Pair generator
  logic generator_clk;

  clock_gate u_generator_gate (
    .clk        (clk),
    .enable     ((advance & pair_start) | rst),
    .test_enable(scan_en),
    .gated_clk  (generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (rst)
      next_pair <= 7'd0;
    else
      next_pair <= next_pair + 7'd1;
  end

  always_ff @(posedge generator_clk) begin
    pair <= next_pair;
  end

  // Stage valids
  logic [5:0] stage_valid;
  logic       valid_clk;

  assign pair_valid = stage_valid[0];
  assign row_partial_valid = stage_valid[1];
  assign row_valid = stage_valid[2];
  assign pixel_partial_valid = stage_valid[3];
  assign coordinate_valid = stage_valid[4];
  assign clamp_valid = stage_valid[5];

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     ((advance & (pair_start | (|stage_valid))) | rst),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst)
      stage_valid <= 6'b000000;
    else
      stage_valid <= {stage_valid[4:0], pair_start};
  end

  // Stage flags
  for (genvar k = 1; k <= 5; k++) begin : g_flag
    logic flag_clk;

    clock_gate u_flag_gate (
      .clk        (clk),
      .enable     ((advance & stage_valid[k - 1]) | rst),
      .test_enable(scan_en),
      .gated_clk  (flag_clk)
    );

    if (k == 1) begin : g_first_stage
      always_ff @(posedge flag_clk) begin
        stage_first[k] <= (pair == 7'd0);
        stage_last[k] <= (pair == 7'd127);
      end
    end else begin : g_later_stage
      always_ff @(posedge flag_clk) begin
        stage_first[k] <= stage_first[k - 1];
        stage_last[k] <= stage_last[k - 1];
      end
    end
  end

  assign clamp_first = stage_first[5];
  assign clamp_last = stage_last[5];

  // Bank ownership and lane phase
  // Reads open once the fill's last beat moves to its channel register, so the first
  // read is sampled the edge after the last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open <= 1'b0;
      phase <= 1'b0;
    end else begin
      if (write_move && write_beat == 8'd255)
        reads_open <= 1'b1;
      else if (last_pair_done)
        reads_open <= 1'b0;
      phase <= (LANES == 1) & fg_issue;
    end
  end

  // Output slot credits
  logic [3:0] outstanding_next;
  logic       credit_clk;

  assign outstanding_next = outstanding + 4'(fg_issue) - 4'(transfer);

  clock_gate u_credit_gate (
    .clk        (clk),
    .enable     (fg_issue | transfer | rst),
    .test_enable(scan_en),
    .gated_clk  (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      outstanding <= 4'd0;
      slots_full <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      slots_full <= (outstanding_next == 4'(QUEUE_SLOTS));
    end
  end

  // Tile configuration for the lanes, sampled at the tile's first issue
  logic config_clk;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     ((fg_issue & clamp_first) | rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    lanes_age_limit <= age_limit;
    lanes_fill_color <= fill_color;
    lanes_tag <= record_tag;
  end

endmodule
