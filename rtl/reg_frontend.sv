// Register port front end on reg_clk. A request is sampled together with its
// write enable, address and data, moved into a hold register when it starts,
// and sent to the core as a level, which falls when the core's completion level
// is seen. A request that the core's reset level interrupts is finished without
// a completion and reads 0, and one still held by the host across a
// register-side reset is acknowledged after it without being sent again.
// reg_ack stays low while either side is in reset.
module reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        scan_en,
  input  logic        core_reset_level,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // No register has bits 31:30, so they are not held or sent to the core.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack_q,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [29:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic request_pin_q;
  logic request_we_q;
  logic [7:0] request_addr_q;
  logic [29:0] request_wdata_q;
  logic pin_clk;
  logic done_q;
  logic ack_seen;
  logic core_in_reset;
  logic idle;
  logic start;
  logic finish;
  logic done_next;
  logic hold_clk;
  logic rdata_clk;

  // crossings from the core
  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .data_in(ack_level),
    .data_out(ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk(reg_clk),
    .data_in(core_reset_level),
    .data_out(core_in_reset)
  );

  // The request pin is sampled through reset as well, so that a request held
  // high across a reset is told apart from one raised after it.
  always_ff @(posedge reg_clk) begin
    request_pin_q <= reg_req;
  end

  // The fields are taken at the edge that first samples reg_req and kept while
  // it stays sampled high. A host reset with the port may drop reg_req and change
  // the fields together, and the access then starts with the fields of its own
  // request or not at all.
  clock_gate u_pin_gate (
    .clk(reg_clk),
    .enable(!request_pin_q),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    request_we_q <= reg_we;
    request_addr_q <= reg_addr;
    request_wdata_q <= reg_wdata[29:0];
  end

  // handshake state
  assign idle = !req_level && !done_q;
  assign start = idle && request_pin_q && !ack_seen && !core_in_reset && !reg_rst;
  assign finish = req_level && (ack_seen || core_in_reset);

  // In reset an access that was sent or finished stays finished while the host
  // holds reg_req, and is acknowledged once both sides are out of reset.
  always_comb begin
    if (reg_rst)
      done_next = !idle && request_pin_q;
    else
      done_next = finish || (done_q && request_pin_q);
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      req_level <= 1'b0;
    else
      req_level <= start || (req_level && !finish);
  end

  always_ff @(posedge reg_clk) begin
    done_q <= done_next;
    reg_ack_q <= done_next && !core_in_reset && !reg_rst;
  end

  // Only a start loads the request hold register, never a reset, because the
  // core may still be reading it.
  clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_we <= request_we_q;
    req_addr <= request_addr_q;
    req_wdata <= request_wdata_q;
  end

  // read data capture
  clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(finish || reg_rst),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (ack_seen && !req_we && !reg_rst)
      reg_rdata <= ack_rdata;
    else
      reg_rdata <= '0;
  end

endmodule
