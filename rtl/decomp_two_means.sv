// Two 2-means steps on a copied tile histogram, in a fixed 12 cycles. Each step
// forms the near and far numerators and counts of its split in one cycle, then
// divides both in four radix-4 cycles, giving the centroids rounded as specified.
// The first split is at bin 7, whose sums load with the histogram copy; the second
// is read from the candidate sums at the bin that the first step's centroids give.
// The result is the last near bin.
module decomp_two_means (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             copy,
  input  logic [8:0]       first_split_count,
  input  logic [11:0]      first_split_sum,
  input  logic             start,
  input  logic [7:0][8:0]  candidate_count,
  input  logic [7:0][11:0] candidate_sum,
  input  logic [11:0]      bin_total,
  input  logic [2:0]       blend_k,
  output logic             result_valid,
  output logic [3:0]       result_threshold,
  output logic [2:0]       result_blend_k
);

  logic       busy;
  logic [3:0] step;
  logic       prepare;
  logic       divide;
  logic       last_digit;
  logic       select;
  logic       control_clk;
  logic       divider_clk;
  logic       centroid_clk;
  logic       select_clk;

  logic [8:0]  near_count;
  logic [11:0] near_sum;
  logic [8:0]  far_count;
  logic [15:0] near_numerator;
  logic [15:0] far_numerator;

  logic [1:0][7:0] remainder;
  logic [1:0][7:0] low_bits;
  logic [1:0][8:0] divisor;
  logic [1:0][9:0] divisor_3;
  logic [1:0][5:0] quotient;
  logic [1:0]      divisor_zero;
  logic [1:0][7:0] centroid;

  logic [1:0][15:0] numerator;
  logic [1:0][8:0]  count;
  logic [1:0][9:0]  count_3;
  logic [1:0][9:0]  partial;
  logic [1:0][10:0] less_1;
  logic [1:0][10:0] less_2;
  logic [1:0][10:0] less_3;
  logic [1:0][1:0]  digit;
  logic [1:0][7:0]  remainder_next;

  logic [3:0]  split_bin;
  logic [2:0]  candidate;
  logic [8:0]  selected_count;
  logic [11:0] selected_sum;

  // sequence: 0 and 6 form the step's operands, 1 to 4 and 7 to 10 divide,
  // 5 selects the second split, 11 gives the result
  assign prepare = start || (busy && step == 4'd6);
  assign divide = busy && (step != 4'd5) && (step != 4'd6) && (step != 4'd11);
  assign last_digit = busy && (step == 4'd4 || step == 4'd10);
  assign select = busy && step == 4'd5;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(start || busy || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else begin
      busy <= (step != 4'd11);
      step <= step + 1'b1;
    end
  end

  // split operands: numerator 16 * s + (n >> 1), divisor n and 3 * n
  assign near_count = selected_count;
  assign near_sum = selected_sum;
  assign near_numerator = {near_sum, 4'd0} + 16'(near_count[8:1]);

  // The far side is formed from the near one in one sum each, without a
  // subtraction in series. bin_total is the bin sum plus 8, so that 16 times
  // it holds the 128 of (256 - n) >> 1 = 128 - ((n + 1) >> 1).
  assign far_count = 9'd256 - near_count;
  assign far_numerator = {bin_total, 4'd0} - {near_sum, 4'd0} - 16'(near_count[8:1]) - 16'(near_count[0]);

  assign numerator[0] = near_numerator;
  assign numerator[1] = far_numerator;
  assign count[0] = near_count;
  assign count[1] = far_count;
  assign count_3[0] = {1'b0, near_count} + {near_count, 1'b0};
  assign count_3[1] = 10'd768 - {1'b0, near_count} - {near_count, 1'b0};

  // dividers and centroids, the near side first
  clock_gate u_divider_gate (
    .clk(clk),
    .enable(prepare || divide || rst),
    .test_enable(scan_en),
    .gated_clk(divider_clk)
  );

  clock_gate u_centroid_gate (
    .clk(clk),
    .enable(start || last_digit || rst),
    .test_enable(scan_en),
    .gated_clk(centroid_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : g_divider
    localparam logic [7:0] CENTROID_START = (i == 0) ? 8'd0 : 8'd240;

    // radix-4 digit: the partial remainder with the next two numerator bits,
    // against 1, 2 and 3 times the divisor
    assign partial[i] = {remainder[i], low_bits[i][7:6]};
    assign less_1[i] = {1'b0, partial[i]} - {2'b0, divisor[i]};
    assign less_2[i] = {1'b0, partial[i]} - {1'b0, divisor[i], 1'b0};
    assign less_3[i] = {1'b0, partial[i]} - {1'b0, divisor_3[i]};
    assign digit[i] = !less_3[i][10] ? 2'd3 : !less_2[i][10] ? 2'd2 : !less_1[i][10] ? 2'd1 : 2'd0;
    assign remainder_next[i] = !less_3[i][10] ? less_3[i][7:0] : !less_2[i][10] ? less_2[i][7:0] : !less_1[i][10] ? less_1[i][7:0] : partial[i][7:0];

    // The quotient stays below 256, so the numerator's top byte is already a
    // partial remainder below the divisor.
    always_ff @(posedge divider_clk) begin
      if (prepare) begin
        remainder[i] <= numerator[i][15:8];
        low_bits[i] <= numerator[i][7:0];
        divisor[i] <= count[i];
        divisor_3[i] <= count_3[i];
        divisor_zero[i] <= (count[i] == '0);
      end else begin
        remainder[i] <= remainder_next[i];
        low_bits[i] <= {low_bits[i][5:0], 2'd0};
        quotient[i] <= {quotient[i][3:0], digit[i]};
      end
    end

    // centroid in sixteenths of a bin, kept when its side is empty
    always_ff @(posedge centroid_clk) begin
      if (start)
        centroid[i] <= CENTROID_START;
      else if (!divisor_zero[i])
        centroid[i] <= {quotient[i], digit[i]};
    end
  end

  // split bin: the last bin b with 32 * b <= c0 + c1
  assign split_bin = 4'(({1'b0, centroid[0]} + {1'b0, centroid[1]}) >> 5);

  // After the first step the sum lies between 128 and 352, so the second split
  // is one of the candidate bins 4 to 11.
  assign candidate = {!split_bin[2], split_bin[1:0]};

  // The first split's near count and sum load with the histogram copy.
  clock_gate u_select_gate (
    .clk(clk),
    .enable(copy || select || rst),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_count <= select ? candidate_count[candidate] : first_split_count;
    selected_sum <= select ? candidate_sum[candidate] : first_split_sum;
  end

  // result
  assign result_valid = busy && step == 4'd11;
  assign result_threshold = split_bin;
  assign result_blend_k = blend_k;

endmodule
