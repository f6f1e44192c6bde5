// Scan shift through every chain of a scanned netlist, one clock at a time
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int REG_CHAIN = 15;
  localparam realtime HALF_PERIOD_NS = 5.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Shift mode: resets released, and every functional input idle
  tapiolite dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .cam_valid(1'b0),
    .cam_ready(),
    .cam_data(64'd0),
    .bg_valid(1'b0),
    .bg_ready(),
    .bg_data(64'd0),
    .layer_valid(),
    .layer_ready(1'b0),
    .layer_data(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data(512'd0),
    .mesh_valid(1'b0),
    .mesh_ready(),
    .mesh_data(64'd0),
    .pix_valid(),
    .pix_ready(1'b0),
    .pix_data(),
    .pix_tag(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the netlist: chain, flops, inversions modulo 2
  int length [CHAINS];
  bit invert [CHAINS];
  int errors = 0;
  int checked = 0;

  task automatic read_chains(string file);
    int fd;
    int chain;
    int flops;
    int parity;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $display("SCAN FAIL: cannot open %s", file);
      $finish;
    end
    for (int n = 0; n < CHAINS; n++) begin
      if ($fscanf(fd, "%d %d %d", chain, flops, parity) != 3 || chain != n || flops < 1) begin
        $display("SCAN FAIL: line %0d of %s is not a chain", n + 1, file);
        $finish;
      end
      length[n] = flops;
      invert[n] = parity[0];
    end
    $fclose(fd);
  endtask

  // Pattern bit n of a chain, from a multiplicative hash
  function automatic bit pattern(int chain, int n);
    logic [31:0] value;
    value = (32'(chain) * 32'h9E37_79B9) ^ (32'(n) * 32'h85EB_CA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // Each chain fills with its pattern and then shows every bit at scan_out.
  task automatic shift(bit on_reg_clk, int cycles);
    int first_error [CHAINS];
    for (int k = 0; k < CHAINS; k++)
      first_error[k] = -1;
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if ((k == REG_CHAIN) != on_reg_clk)
          continue;
        if (n >= length[k]) begin
          checked++;
          if (scan_out[k] !== (pattern(k, n - length[k]) ^ invert[k])) begin
            errors++;
            if (first_error[k] < 0) begin
              first_error[k] = n;
              $display("ERROR chain %0d: bit %0d of the pattern is wrong at scan_out after %0d shifts", k,
                       n - length[k], n);
            end
          end
        end
        scan_in[k] = pattern(k, n);
      end
      #(HALF_PERIOD_NS);
      if (on_reg_clk)
        reg_clk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD_NS);
      reg_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    string file;
    int longest;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    read_chains(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = (length[k] > longest) ? length[k] : longest;

    shift(1'b0, 2 * longest);
    shift(1'b1, 2 * length[REG_CHAIN]);

    $display("%0d bits checked at scan_out", checked);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
