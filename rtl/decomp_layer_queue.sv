// Layer output register and its queue. layer_ready selects hold or advance of the
// output register and of the queue pointers directly; a result goes straight to the
// output register when the queue is empty and the register is free, and into the
// queue otherwise. Every other use of layer_ready goes through its registered transfer.
module decomp_layer_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [100:0] result_data,
  input  logic         layer_ready,
  output logic         layer_valid_q,
  output logic [127:0] layer_data,
  output logic         credit_return,
  output logic         tile_done
);

  // With four credits in the classify unit, the output register and three
  // entries always have room for a result.
  localparam int DEPTH = 3;

  logic [100:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer_next;
  logic [1:0]   read_pointer_next;
  logic [1:0]   count;
  logic [1:0]   count_advance;
  logic [1:0]   count_hold;
  logic         not_empty;
  logic         advance;
  logic [100:0] output_data;
  logic [7:0]   beat_count;
  logic         control_clk;
  logic         output_clk;
  logic         done_clk;

  // entries, written with every result; the write pointer moves only when
  // the result is not taken straight into the output register
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [100:0] value;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((result_valid && write_pointer == 2'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= result_data;
    end

    assign entry[i] = value;
  end

  // Next queue state for an advancing and a holding output register, from
  // flops only, so that layer_ready just picks one.
  assign advance = !layer_valid_q || layer_ready;
  assign write_pointer_next = (write_pointer == 2'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign count_advance = (not_empty && !result_valid) ? count - 1'b1 : count;
  assign count_hold = result_valid ? count + 1'b1 : count;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(result_valid || not_empty || layer_valid_q || credit_return || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      layer_valid_q <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (advance) begin
        if (result_valid && not_empty)
          write_pointer <= write_pointer_next;
        if (not_empty)
          read_pointer <= read_pointer_next;
        count <= count_advance;
        not_empty <= (count_advance != '0);
        layer_valid_q <= not_empty || result_valid;
      end else begin
        if (result_valid)
          write_pointer <= write_pointer_next;
        count <= count_hold;
        not_empty <= (count_hold != '0);
      end
      credit_return <= layer_valid_q && layer_ready;
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(result_valid || not_empty || rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance)
      output_data <= not_empty ? entry[read_pointer] : result_data;
  end

  // Background texel: present, age, R G B depth. Foreground texel: present
  // when foreground, age 0, R G B depth. Bin and reserved bits are 0.
  assign layer_data = {9'd0, 1'b1, output_data[100:47], 9'd0, output_data[46], 8'd0, output_data[45:0]};

  // tile count
  clock_gate u_done_gate (
    .clk(clk),
    .enable(credit_return || tile_done || rst),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      beat_count <= '0;
      tile_done <= 1'b0;
    end else begin
      if (credit_return)
        beat_count <= beat_count + 1'b1;
      tile_done <= credit_return && (beat_count == 8'd255);
    end
  end

endmodule
