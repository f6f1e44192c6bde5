// Activity of the netlist over a steady window of one testbench run, for power
`timescale 1ns/1ps

module power_tb;

  tapiolite_tb bench ();

  // The window opens a whole number of both passes' tile periods (256 and 384
  // cycles) after the CTRL write, once both pipelines have filled, and spans two more.
  localparam int SKIP_CYCLES = 768;
  localparam int WINDOW_CYCLES = 1536;

  wire clk = bench.clk;
  int cam_moved = 0;
  int fill_moved = 0;
  int layer_moved = 0;
  int pix_moved = 0;
  bit open = 1'b0;

  always @(posedge clk) begin
    if (open) begin
      cam_moved += int'(bench.cam_valid & bench.cam_ready);
      fill_moved += int'(bench.fill_valid & bench.fill_ready);
      layer_moved += int'(bench.layer_valid & bench.layer_ready);
      pix_moved += int'(bench.pix_valid & bench.pix_ready);
    end
  end

  initial begin
    string file;
    realtime from_ns;
    if (!$value$plusargs("vcd=%s", file)) begin
      $display("POWER FAIL: no +vcd=FILE");
      $finish;
    end

    // CTRL write acknowledged
    do
      @(posedge bench.reg_ack);
    while (!(bench.reg_we && bench.reg_addr == 8'h01));
    repeat (SKIP_CYCLES)
      @(posedge clk);

    from_ns = $realtime;
    $dumpfile(file);
    $dumpvars(2, bench.dut);
    open = 1'b1;
    repeat (WINDOW_CYCLES)
      @(posedge clk);
    $dumpflush;
    $display("POWER WINDOW %0.1f to %0.1f ns, %0d cycles", from_ns, $realtime, WINDOW_CYCLES);
    $display("POWER TRANSFERS camera %0d fill %0d layers %0d pixels %0d", cam_moved, fill_moved, layer_moved, pix_moved);
    $display("POWER ERRORS %0d", bench.errors);
    $finish;
  end

endmodule
