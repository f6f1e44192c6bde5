// Flop FIFO with a clock gate per entry, so that only the entry being written clocks
module decomp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   not_empty
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     pointer_clk;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_WIDTH'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head_data = entry[read_pointer];

  // pointers and count
  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(push || pop || rst),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    if (pop && !push)
      count_next = count - 1'b1;
  end

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      count <= count_next;
      not_empty <= (count_next != '0);
    end
  end

endmodule
