// Mesh loader. Five-beat mesh records land in a pin register and then in the next
// record, while the active record serves the tile in interpolation. Each layer's
// corners are stored as the top left corner and differences (top width, left edge
// step, width step), the form coordinate interpolation multiplies; the width step takes
// a second cycle after its beat. The next record moves into the active one when the
// next tile's first pair enters interpolation, which frees it for the following record.
module mesh_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mesh_valid,
  input  logic [63:0] mesh_data,
  output logic        mesh_ready_q,
  output logic        record_loaded,
  input  logic        record_take,
  output logic [63:0] base,
  output logic [67:0] width_base,
  output logic [67:0] left_step,
  output logic [71:0] width_step,
  output logic [15:0] tag
);

  logic        accept;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        busy;
  logic        busy_next;
  logic        pin_valid;
  logic [2:0]  pin_beat;
  logic [63:0] pin_data;
  logic        step_pending;
  logic        step_layer;
  logic        bottom_beat;

  assign accept = mesh_valid & mesh_ready_q;
  assign bottom_beat = pin_valid & (pin_beat == 3'd2 | pin_beat == 3'd4);
  assign count_next = !accept ? count : (count == 3'd4) ? 3'd0 : count + 3'd1;

  // The next record is busy from its first beat until it moves into the active one.
  assign busy_next = (busy & ~record_take) | (accept & count == 3'd0);

  // Loader state
  logic control_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (accept | record_take | pin_valid | step_pending | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      count <= 3'd0;
      busy <= 1'b0;
      record_loaded <= 1'b0;
      pin_valid <= 1'b0;
      step_pending <= 1'b0;
      mesh_ready_q <= 1'b1;
    end else begin
      count <= count_next;
      busy <= busy_next;
      pin_valid <= accept;
      step_pending <= bottom_beat;
      mesh_ready_q <= (count_next != 3'd0) | ~busy_next;
      if (record_take)
        record_loaded <= 1'b0;
      else if (step_pending && step_layer)
        record_loaded <= 1'b1;
    end
  end

  // Pin register
  logic pin_clk;

  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (accept | rst),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= mesh_data;
    pin_beat <= count;
  end

  // Bottom widths, BR - BL, held a cycle for the width step
  logic        bottom_width_clk;
  logic [16:0] bottom_width [2];

  clock_gate u_bottom_width_gate (
    .clk        (clk),
    .enable     (bottom_beat | rst),
    .test_enable(scan_en),
    .gated_clk  (bottom_width_clk)
  );

  always_ff @(posedge bottom_width_clk) begin
    step_layer <= (pin_beat == 3'd4);
    for (int axis = 0; axis < 2; axis++)
      bottom_width[axis] <= 17'($signed(pin_data[32 + 16 * axis +: 16])) - 17'($signed(pin_data[16 * axis +: 16]));
  end

  // Next record
  logic [15:0] next_tag;
  logic [15:0] next_base [4];
  logic [16:0] next_width_base [4];
  logic [16:0] next_left_step [4];
  logic [17:0] next_width_step [4];
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     ((pin_valid & pin_beat == 3'd0) | rst),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    next_tag <= pin_data[15:0];
  end

  // Streams 0 and 1 are the foreground u and v, 2 and 3 the background u and v.
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic top_clk;
    logic bottom_clk;
    logic step_clk;

    clock_gate u_top_gate (
      .clk        (clk),
      .enable     ((pin_valid & pin_beat == 3'(2 * layer + 1)) | rst),
      .test_enable(scan_en),
      .gated_clk  (top_clk)
    );

    clock_gate u_bottom_gate (
      .clk        (clk),
      .enable     ((pin_valid & pin_beat == 3'(2 * layer + 2)) | rst),
      .test_enable(scan_en),
      .gated_clk  (bottom_clk)
    );

    clock_gate u_step_gate (
      .clk        (clk),
      .enable     ((step_pending & step_layer == (layer == 1)) | rst),
      .test_enable(scan_en),
      .gated_clk  (step_clk)
    );

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      localparam int S = 2 * layer + axis;

      logic signed [15:0] first;
      logic signed [15:0] second;
      logic signed [15:0] corner;
      logic signed [16:0] top_width;
      logic signed [16:0] left_edge_step;
      logic signed [17:0] width_edge_step;

      // TL and BL in bits 31:0, TR and BR in 63:32
      assign first = pin_data[16 * axis +: 16];
      assign second = pin_data[32 + 16 * axis +: 16];

      always_ff @(posedge top_clk) begin
        corner <= first;
        top_width <= 17'(second) - 17'(first);
      end

      always_ff @(posedge bottom_clk) begin
        left_edge_step <= 17'(first) - 17'(corner);
      end

      // (BR - TR) - (BL - TL) as (BR - BL) - (TR - TL)
      always_ff @(posedge step_clk) begin
        width_edge_step <= 18'($signed(bottom_width[axis])) - 18'(top_width);
      end

      assign next_base[S] = corner;
      assign next_width_base[S] = top_width;
      assign next_left_step[S] = left_edge_step;
      assign next_width_step[S] = width_edge_step;
    end
  end

  // Active record
  logic active_clk;

  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (record_take | rst),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    tag <= next_tag;
    for (int s = 0; s < 4; s++) begin
      base[16 * s +: 16] <= next_base[s];
      width_base[17 * s +: 17] <= next_width_base[s];
      left_step[17 * s +: 17] <= next_left_step[s];
      width_step[18 * s +: 18] <= next_width_step[s];
    end
  end

endmodule
