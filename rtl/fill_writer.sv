// Window fill writer. Each fill beat is taken into a pin register gated beside the pins,
// moves on to the channel register of its layer at the top of that layer's lane channel,
// and is written into the banks from there, two edges after it was accepted. fill_ready
// comes from a flop. For the next tile it rises while the stage ahead of issue holds the
// current tile's last pair, one cycle before that pair can issue, so that the first
// write follows the last read with no idle bank cycle. If back-pressure delays the
// last read, a first beat that has already moved waits in the pin register, with
// fill_ready low, until that read has issued.
module fill_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready_q,
  input  logic         warp_en,
  input  logic         last_pair_next,
  input  logic         last_pair_done,
  output logic         write_move,
  output logic [7:0]   write_beat,
  output logic [511:0] fg_wdata,
  output logic [511:0] bg_wdata
);

  logic         accept;
  logic [7:0]   count;
  logic         reads_pending;
  logic         reads_kept;
  logic         pin_valid;
  logic         pin_hold;
  logic [7:0]   pin_beat;
  logic [511:0] pin_data;
  logic         ready_if_accept;
  logic         ready_if_idle;

  assign accept = fill_valid & fill_ready_q;

  // Handoff
  // The current tile's reads are pending from its last accepted beat until its last
  // read issues. A next tile's first beat may be taken in that time but is held.
  assign reads_kept = reads_pending & ~last_pair_done;
  assign pin_hold = (pin_beat == 8'd0) & reads_pending;
  assign write_move = pin_valid & ~pin_hold;
  assign write_beat = pin_beat;

  assign ready_if_accept = (count == 8'd255) ? (warp_en & last_pair_next) : ~reads_kept;
  assign ready_if_idle = (count != 8'd0) ? ~reads_kept : (warp_en & (~reads_kept | last_pair_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready_q <= 1'b0;
      reads_pending <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      fill_ready_q <= accept ? ready_if_accept : ready_if_idle;
      reads_pending <= reads_kept | (accept & count == 8'd255);
      pin_valid <= accept | (pin_valid & pin_hold);
    end
  end

  // Pin register and beat count
  // Each 32 bits of the pin register have their own clock gate beside their
  // pins. A single gate for all 512 flops sat above a deep gated tree, so its
  // clock came about 300 ps ahead of the flops' and the enable, which starts
  // at fill_valid, missed the input budget.
  logic [15:0] pin_clk;

  for (genvar group = 0; group < 16; group++) begin : g_pin
    clock_gate u_pin_gate (
      .clk        (clk),
      .enable     (accept | rst),
      .test_enable(scan_en),
      .gated_clk  (pin_clk[group])
    );

    always_ff @(posedge pin_clk[group]) begin
      pin_data[group*32 +: 32] <= fill_data[group*32 +: 32];
    end
  end

  always_ff @(posedge pin_clk[0]) begin
    if (rst)
      count <= 8'd0;
    else
      count <= count + 8'd1;
  end

  always_ff @(posedge pin_clk[0]) begin
    pin_beat <= count;
  end

  // Channel registers
  logic fg_clk;
  logic bg_clk;

  clock_gate u_fg_gate (
    .clk        (clk),
    .enable     ((write_move & ~pin_beat[7]) | rst),
    .test_enable(scan_en),
    .gated_clk  (fg_clk)
  );

  clock_gate u_bg_gate (
    .clk        (clk),
    .enable     ((write_move & pin_beat[7]) | rst),
    .test_enable(scan_en),
    .gated_clk  (bg_clk)
  );

  always_ff @(posedge fg_clk) begin
    fg_wdata <= pin_data;
  end

  always_ff @(posedge bg_clk) begin
    bg_wdata <= pin_data;
  end

endmodule
