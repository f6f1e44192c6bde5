// Window store. Eight single-port banks hold the foreground and background source
// windows, quad (qx, qy) in bank {qy[0], qx[0]} of its layer at address
// {qy[3:1], qx[3:1]}. Every bank pin is driven from a port register, loaded either with
// a fill write (two banks of one layer per beat) or with a read of all four banks of a
// layer. The sequencer never loads both in one cycle; chip enable is low in every cycle
// in which a bank is not accessed.
module window_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          write_move,
  input  logic [7:0]    write_beat,
  input  logic [511:0]  fg_wdata,
  input  logic [511:0]  bg_wdata,
  input  logic          fg_issue,
  input  logic          bg_issue,
  input  logic [23:0]   fg_read_address,
  input  logic [23:0]   bg_read_address,
  output logic [1023:0] fg_rdata,
  output logic [1023:0] bg_rdata
);

  logic [3:0]  chip_enable [2];
  logic [3:0]  write_enable [2];
  logic [5:0]  address [2][4];
  logic [5:0]  write_address;

  // Beat n of a layer carries quads (2m, n / 8) and (2m + 1, n / 8), m = n mod 8.
  assign write_address = {write_beat[6:4], write_beat[2:0]};

  // Port registers
  for (genvar layer = 0; layer < 2; layer++) begin : g_port
    logic        issue;
    logic [23:0] read_address;
    logic        layer_write;
    logic [3:0]  bank_write;
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write_enable;
    logic [5:0]  bank_address [4];
    logic        control_clk;
    logic        address_clk;

    assign issue = (layer == 0) ? fg_issue : bg_issue;
    assign read_address = (layer == 0) ? fg_read_address : bg_read_address;
    assign layer_write = write_move & (write_beat[7] == (layer == 1));

    for (genvar b = 0; b < 4; b++) begin : g_bank_write
      assign bank_write[b] = layer_write & (write_beat[3] == (b >= 2));
    end

    clock_gate u_control_gate (
      .clk        (clk),
      .enable     (layer_write | issue | (|bank_enable) | rst),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        bank_enable <= 4'b0000;
        bank_write_enable <= 4'b0000;
      end else begin
        bank_enable <= bank_write | {4{issue}};
        bank_write_enable <= bank_write;
      end
    end

    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (layer_write | issue | rst),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      for (int b = 0; b < 4; b++)
        bank_address[b] <= layer_write ? write_address : read_address[6 * b +: 6];
    end

    assign chip_enable[layer] = bank_enable;
    assign write_enable[layer] = bank_write_enable;

    for (genvar b = 0; b < 4; b++) begin : g_address
      assign address[layer][b] = bank_address[b];
    end
  end

  // Foreground banks
  window_bank_ram u_fg_bank_0 (
    .clk  (clk),
    .ce   (chip_enable[0][0]),
    .we   (write_enable[0][0]),
    .addr (address[0][0]),
    .wdata(fg_wdata[255:0]),
    .rdata(fg_rdata[255:0])
  );

  window_bank_ram u_fg_bank_1 (
    .clk  (clk),
    .ce   (chip_enable[0][1]),
    .we   (write_enable[0][1]),
    .addr (address[0][1]),
    .wdata(fg_wdata[511:256]),
    .rdata(fg_rdata[511:256])
  );

  window_bank_ram u_fg_bank_2 (
    .clk  (clk),
    .ce   (chip_enable[0][2]),
    .we   (write_enable[0][2]),
    .addr (address[0][2]),
    .wdata(fg_wdata[255:0]),
    .rdata(fg_rdata[767:512])
  );

  window_bank_ram u_fg_bank_3 (
    .clk  (clk),
    .ce   (chip_enable[0][3]),
    .we   (write_enable[0][3]),
    .addr (address[0][3]),
    .wdata(fg_wdata[511:256]),
    .rdata(fg_rdata[1023:768])
  );

  // Background banks
  window_bank_ram u_bg_bank_0 (
    .clk  (clk),
    .ce   (chip_enable[1][0]),
    .we   (write_enable[1][0]),
    .addr (address[1][0]),
    .wdata(bg_wdata[255:0]),
    .rdata(bg_rdata[255:0])
  );

  window_bank_ram u_bg_bank_1 (
    .clk  (clk),
    .ce   (chip_enable[1][1]),
    .we   (write_enable[1][1]),
    .addr (address[1][1]),
    .wdata(bg_wdata[511:256]),
    .rdata(bg_rdata[511:256])
  );

  window_bank_ram u_bg_bank_2 (
    .clk  (clk),
    .ce   (chip_enable[1][2]),
    .we   (write_enable[1][2]),
    .addr (address[1][2]),
    .wdata(bg_wdata[255:0]),
    .rdata(bg_rdata[767:512])
  );

  window_bank_ram u_bg_bank_3 (
    .clk  (clk),
    .ce   (chip_enable[1][3]),
    .we   (write_enable[1][3]),
    .addr (address[1][3]),
    .wdata(bg_wdata[511:256]),
    .rdata(bg_rdata[1023:768])
  );

endmodule
