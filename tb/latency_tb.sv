// Window read to pixel port latency of every pair, around the project testbench
`timescale 1ns/1ps

module latency_tb;

  tapiolite_tb bench ();

  // A pair is read from all four banks of its layer at once. The foreground read
  // comes first, also with one lane, so it starts the count.
  wire clk = bench.clk;
  wire rst = bench.dut.rst;
  wire [3:0] fg_enable = {bench.dut.u_warp.u_store.u_fg_bank_3.u_ram.ce_in, bench.dut.u_warp.u_store.u_fg_bank_2.u_ram.ce_in,
                          bench.dut.u_warp.u_store.u_fg_bank_1.u_ram.ce_in, bench.dut.u_warp.u_store.u_fg_bank_0.u_ram.ce_in};
  wire [3:0] fg_write = {bench.dut.u_warp.u_store.u_fg_bank_3.u_ram.we_in, bench.dut.u_warp.u_store.u_fg_bank_2.u_ram.we_in,
                         bench.dut.u_warp.u_store.u_fg_bank_1.u_ram.we_in, bench.dut.u_warp.u_store.u_fg_bank_0.u_ram.we_in};
  wire [3:0] bg_enable = {bench.dut.u_warp.u_store.u_bg_bank_3.u_ram.ce_in, bench.dut.u_warp.u_store.u_bg_bank_2.u_ram.ce_in,
                          bench.dut.u_warp.u_store.u_bg_bank_1.u_ram.ce_in, bench.dut.u_warp.u_store.u_bg_bank_0.u_ram.ce_in};
  wire [3:0] bg_write = {bench.dut.u_warp.u_store.u_bg_bank_3.u_ram.we_in, bench.dut.u_warp.u_store.u_bg_bank_2.u_ram.we_in,
                         bench.dut.u_warp.u_store.u_bg_bank_1.u_ram.we_in, bench.dut.u_warp.u_store.u_bg_bank_0.u_ram.we_in};
  wire fg_read = |(fg_enable & ~fg_write);
  wire bg_read = |(bg_enable & ~bg_write);
  wire pix_move = bench.pix_valid & bench.pix_ready;

  // +latency_limit gives the bound for the check's own bad case
  int limit = 9;

  initial
    void'($value$plusargs("latency_limit=%d", limit));

  // Cycles are counted at the rising edge, with the values sampled there. The
  // window read is the edge at which the banks sample the address, and a pair that
  // moves at edge T reached pix_data at edge T - 1 if pix_ready stayed at 1.
  // Low pix_ready edges are counted from the edge after the read, so a pair
  // read while pix_ready is 0 is still held to the bound.
  longint cycle = 0;
  longint stalls = 0;
  longint read_cycle [$];
  longint read_stalls [$];
  int fg_reads = 0;
  int bg_reads = 0;
  int pairs = 0;
  int held = 0;
  int over = 0;
  int worst = 0;
  int worst_held = 0;
  int histogram [32];
  bit unmatched = 1'b0;

  always @(posedge clk) begin
    cycle++;
    stalls += longint'(!bench.pix_ready);
    if (rst) begin
      read_cycle.delete();
      read_stalls.delete();
    end else begin
      if (fg_read) begin
        read_cycle.push_back(cycle);
        read_stalls.push_back(stalls);
        fg_reads++;
      end
      bg_reads += int'(bg_read);
      if (pix_move) begin
        if (read_cycle.size() == 0) begin
          $display("LATENCY ERROR: pair at cycle %0d has no window read", cycle);
          unmatched = 1'b1;
          $finish;
        end
        check_pair(int'(cycle - 1 - read_cycle.pop_front()), stalls != read_stalls.pop_front());
      end
    end
  end

  // The bound holds for a pair that sees pix_ready at 1 at every edge after its
  // read. Pairs with pix_ready low on the way are counted apart, since their wait
  // is the display's.
  function automatic void check_pair(int latency, bit was_held);
    pairs++;
    if (was_held) begin
      held++;
      worst_held = (latency > worst_held) ? latency : worst_held;
      return;
    end
    histogram[latency < 31 ? latency : 31]++;
    worst = (latency > worst) ? latency : worst;
    if (latency > limit) begin
      over++;
      if (over <= 10)
        $display("LATENCY ERROR: pair %0d read at edge %0d reached pix_data %0d cycles later", pairs, cycle - 1 - latency, latency);
    end
  endfunction

  final begin
    $display("LATENCY pairs %0d, window reads %0d foreground and %0d background, %0d left in flight", pairs, fg_reads,
             bg_reads, read_cycle.size());
    for (int n = 0; n < 32; n++)
      if (histogram[n] != 0)
        $display("LATENCY %0d cycles: %0d pairs", n, histogram[n]);
    $display("LATENCY worst %0d cycles over %0d pairs with pix_ready at 1, %0d pairs with pix_ready low on the way (worst %0d cycles)",
             worst, pairs - held, held, worst_held);
    if (unmatched || pairs - held == 0 || fg_reads != bg_reads || read_cycle.size() != 0)
      $display("LATENCY FAIL: no pair saw pix_ready at 1 throughout, or reads and pairs do not match");
    else if (over != 0)
      $display("LATENCY FAIL: %0d pairs above %0d cycles", over, limit);
    else
      $display("LATENCY PASS: at most %0d cycles (limit %0d)", worst, limit);
  end

endmodule
