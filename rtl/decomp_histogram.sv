// Depth histogram of a tile in cumulative form. For each threshold t from 4 to 11 it
// counts the pixels whose bin is at most t and sums their bins, and it keeps the bin
// sum of the whole tile. These are the only sums the two 2-means steps read, because
// the first split is always at bin 7 and the second always at a bin from 4 to 11. At
// the tile's last pixel the sums are copied out and restart for the next tile.
module decomp_histogram (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             pixel_valid,
  input  logic [3:0]       pixel_bin,
  input  logic [7:0]       pixel_bin_not_above,
  input  logic             pixel_last,
  input  logic [2:0]       pixel_blend_k,
  output logic [8:0]       first_split_count,
  output logic [11:0]      first_split_sum,
  output logic             copy_done,
  output logic [7:0][8:0]  copy_count,
  output logic [7:0][11:0] copy_sum,
  output logic [11:0]      copy_total,
  output logic [2:0]       copy_blend_k
);

  logic [7:0][8:0]  count;
  logic [7:0][11:0] sum;
  logic [11:0]      total;
  logic [7:0][8:0]  count_next;
  logic [7:0][11:0] sum_next;
  logic [11:0]      total_next;
  logic [7:0]       counter_clk;
  logic             total_clk;
  logic             copy_clk;
  logic             done_clk;

  // candidate counters
  for (genvar t = 0; t < 8; t++) begin : g_candidate
    assign count_next[t] = count[t] + 9'(pixel_bin_not_above[t]);
    assign sum_next[t] = pixel_bin_not_above[t] ? sum[t] + 12'(pixel_bin) : sum[t];

    clock_gate u_counter_gate (
      .clk(clk),
      .enable((pixel_valid && (pixel_bin_not_above[t] || pixel_last)) || rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk[t])
    );

    always_ff @(posedge counter_clk[t]) begin
      if (rst || pixel_last) begin
        count[t] <= '0;
        sum[t] <= '0;
      end else begin
        count[t] <= count_next[t];
        sum[t] <= sum_next[t];
      end
    end
  end

  // Bin total, starting at 8 for the far side's rounding term in the two-means unit
  assign total_next = total + 12'(pixel_bin);

  clock_gate u_total_gate (
    .clk(clk),
    .enable(pixel_valid || rst),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (rst || pixel_last)
      total <= 12'd8;
    else
      total <= total_next;
  end

  // copy at the last pixel; the counts at bin 7 also go to the first split
  assign first_split_count = count_next[3];
  assign first_split_sum = sum_next[3];

  clock_gate u_copy_gate (
    .clk(clk),
    .enable((pixel_valid && pixel_last) || rst),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_count <= count_next;
    copy_sum <= sum_next;
    copy_total <= total_next;
    copy_blend_k <= pixel_blend_k;
  end

  clock_gate u_done_gate (
    .clk(clk),
    .enable(pixel_valid || copy_done || rst),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst)
      copy_done <= 1'b0;
    else
      copy_done <= pixel_valid && pixel_last;
  end

endmodule
