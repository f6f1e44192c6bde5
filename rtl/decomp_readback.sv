// Tile read-back. A tile's buffer is read in raster order from the cycle after its
// last write, one pixel a cycle, into the pixel FIFO, which holds the pixels while
// the two-means unit finds the tile's split. A read is issued only with FIFO room for
// its data. A buffer is offered to the next tile once its read-back has at most four
// reads left and room for all of them, since the next tile's first write comes four
// cycles after cam_ready_q opens for it.
module decomp_readback #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic        write_last,
  output logic [1:0]  buffer_free,
  output logic        read_valid,
  output logic        read_buffer,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  output logic        pixel_valid,
  output logic [49:0] pixel_data,
  input  logic        pixel_pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [COUNT_WIDTH:0] ROOM_LIMIT = (COUNT_WIDTH + 1)'(DEPTH);
  localparam logic [COUNT_WIDTH:0] FREE_LIMIT = (COUNT_WIDTH + 1)'(DEPTH - 4);

  logic [1:0]             written;
  logic                   in_flight;
  logic                   in_flight_buffer;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [COUNT_WIDTH:0]   occupancy;
  logic                   room;
  logic                   last_reads_covered;
  logic [1:0]             tile_written;
  logic                   control_clk;
  // the buffer word keeps only the texel and its bin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // FIFO occupancy, counting the read whose data is on its way
  assign occupancy = (COUNT_WIDTH + 1)'(fifo_count) + (COUNT_WIDTH + 1)'(in_flight);
  assign room = occupancy < ROOM_LIMIT;
  assign last_reads_covered = read_address >= 8'd252 && occupancy <= FREE_LIMIT;

  // read issue
  assign read_valid = written[read_buffer] && room;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign tile_written[b] = write_valid && write_last && write_buffer == 1'(b);
    assign buffer_free[b] = !written[b] || (read_buffer == 1'(b) && last_reads_covered);
  end

  clock_gate u_control_gate (
    .clk(clk),
    .enable(written[0] || written[1] || in_flight || write_valid || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      written <= '0;
      read_buffer <= 1'b0;
      read_address <= '0;
      in_flight <= 1'b0;
      in_flight_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (tile_written[b])
          written[b] <= 1'b1;
        else if (read_valid && read_buffer == 1'(b) && read_address == 8'd255)
          written[b] <= 1'b0;
      end
      if (read_valid) begin
        read_address <= read_address + 1'b1;
        if (read_address == 8'd255)
          read_buffer <= !read_buffer;
      end
      in_flight <= read_valid;
      in_flight_buffer <= read_buffer;
    end
  end

  // pixel FIFO: bin and texel
  assign read_data = in_flight_buffer ? read_data_1 : read_data_0;

  decomp_fifo #(
    .WIDTH(50),
    .DEPTH(DEPTH)
  ) u_pixel_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(in_flight),
    .push_data({read_data[58:55], read_data[45:0]}),
    .pop(pixel_pop),
    .head_data(pixel_data),
    .count(fifo_count),
    .not_empty(pixel_valid)
  );

endmodule
