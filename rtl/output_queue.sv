// Output queue. A composited pair goes straight into the pixel output register when the
// queue is empty and the register is free or leaving, and otherwise waits in a small
// circular queue. Every pair arrives against a slot reserved at its issue, so the queue
// never overflows and the lanes never stall. pix_ready selects hold or advance at the
// output register and pops the queue directly; everything else sees it registered, as
// the transfer flag that returns the slot.
module output_queue #(
  parameter int QUEUE_SLOTS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        comp_valid,
  input  logic [59:0] comp_pair,
  input  logic [15:0] comp_tag,
  input  logic        pix_ready,
  output logic        pix_valid_q,
  output logic [59:0] pix_data,
  output logic [15:0] pix_tag,
  output logic        transfer,
  output logic        tile_done
);

  // One slot is the output register itself.
  localparam int DEPTH = QUEUE_SLOTS - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [75:0]           entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  queue_empty;
  logic                  take;
  logic                  push;
  logic                  pop;
  logic [75:0]           head;

  assign queue_empty = (count == '0);
  assign take = ~pix_valid_q | pix_ready;
  assign pop = take & ~queue_empty;
  assign push = comp_valid & ~(queue_empty & take);
  assign head = entry[read_index];

  // Entries
  // The arriving pair is written at the write index even when it bypasses the queue,
  // so the entry gates do not depend on pix_ready. That entry is always free.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [75:0] stored;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((comp_valid & write_index == INDEX_BITS'(k)) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {comp_tag, comp_pair};
    end

    assign entry[k] = stored;
  end

  // Queue pointers
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (comp_valid | ~queue_empty | rst),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  // Output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (comp_valid | ~queue_empty | pix_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst)
      pix_valid_q <= 1'b0;
    else if (take)
      pix_valid_q <= ~queue_empty | comp_valid;
  end

  always_ff @(posedge output_clk) begin
    if (take)
      {pix_tag, pix_data} <= queue_empty ? {comp_tag, comp_pair} : head;
  end

  // Transfers and tile count
  logic [6:0] pairs_out;
  logic       tile_clk;

  always_ff @(posedge clk) begin
    if (rst)
      transfer <= 1'b0;
    else
      transfer <= pix_valid_q & pix_ready;
  end

  clock_gate u_tile_gate (
    .clk        (clk),
    .enable     (transfer | tile_done | rst),
    .test_enable(scan_en),
    .gated_clk  (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      pairs_out <= 7'd0;
      tile_done <= 1'b0;
    end else begin
      pairs_out <= pairs_out + 7'(transfer);
      tile_done <= transfer & (pairs_out == 7'd127);
    end
  end

endmodule
