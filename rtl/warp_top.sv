// Warp pass. Each output tile takes one mesh record and one 256-beat window fill. The
// fill is written into the window banks, then the tile's 128 pairs are read, filtered
// in the lanes, composited and sent out through the output queue. Fill and reads take
// turns at the single-port banks with no idle cycle between them.
module warp_top #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready_q,
  input  logic         mesh_valid,
  input  logic [63:0]  mesh_data,
  output logic         mesh_ready_q,
  output logic         pix_valid_q,
  output logic [59:0]  pix_data,
  output logic [15:0]  pix_tag,
  input  logic         pix_ready,
  input  logic         warp_en,
  input  logic [7:0]   age_limit,
  input  logic [29:0]  fill_color,
  output logic         edge_set,
  output logic         minify_set,
  output logic         tile_done
);

  // Output slots
  // A slot is held from a pair's issue until the cycle after it leaves the port:
  // issue to window read 1 cycle, window read to the port 7, the port to its transfer 1,
  // and the registered transfer back to the next issue 1, so the loop R is 10 cycles
  // and 10 slots keep one pair issuing every cycle. Ten is also the most that holds the
  // 9-cycle bound from window read to the port: a read then has at most nine older
  // pairs ahead of it, which leave one a cycle. With one lane R is 11 cycles at one pair
  // every two cycles, so 10 slots leave the rate unchanged.
  localparam int QUEUE_SLOTS = 10;

  // Mesh records
  logic        record_loaded;
  logic        record_take;
  logic [63:0] base;
  logic [67:0] width_base;
  logic [67:0] left_step;
  logic [71:0] width_step;
  logic [15:0] record_tag;

  mesh_loader u_mesh (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mesh_valid   (mesh_valid),
    .mesh_data    (mesh_data),
    .mesh_ready_q (mesh_ready_q),
    .record_loaded(record_loaded),
    .record_take  (record_take),
    .base         (base),
    .width_base   (width_base),
    .left_step    (left_step),
    .width_step   (width_step),
    .tag          (record_tag)
  );

  // Window fill
  logic         last_pair_next;
  logic         last_pair_done;
  logic         write_move;
  logic [7:0]   write_beat;
  logic [511:0] fg_wdata;
  logic [511:0] bg_wdata;

  fill_writer u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_ready_q  (fill_ready_q),
    .warp_en       (warp_en),
    .last_pair_next(last_pair_next),
    .last_pair_done(last_pair_done),
    .write_move    (write_move),
    .write_beat    (write_beat),
    .fg_wdata      (fg_wdata),
    .bg_wdata      (bg_wdata)
  );

  // Sequencer
  logic        advance;
  logic        pair_start;
  logic        pair_valid;
  logic [6:0]  next_pair;
  logic        row_partial_valid;
  logic        row_valid;
  logic        pixel_partial_valid;
  logic        coordinate_valid;
  logic        fg_issue;
  logic        bg_issue;
  logic        transfer;
  logic [7:0]  lanes_age_limit;
  logic [29:0] lanes_fill_color;
  logic [15:0] lanes_tag;

  warp_sequencer #(
    .LANES      (LANES),
    .QUEUE_SLOTS(QUEUE_SLOTS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .record_loaded      (record_loaded),
    .record_take        (record_take),
    .record_tag         (record_tag),
    .write_move         (write_move),
    .write_beat         (write_beat),
    .last_pair_next     (last_pair_next),
    .last_pair_done     (last_pair_done),
    .advance            (advance),
    .pair_start         (pair_start),
    .pair_valid         (pair_valid),
    .next_pair          (next_pair),
    .row_partial_valid  (row_partial_valid),
    .row_valid          (row_valid),
    .pixel_partial_valid(pixel_partial_valid),
    .coordinate_valid   (coordinate_valid),
    .fg_issue           (fg_issue),
    .bg_issue           (bg_issue),
    .transfer           (transfer),
    .age_limit          (age_limit),
    .fill_color         (fill_color),
    .lanes_age_limit    (lanes_age_limit),
    .lanes_fill_color   (lanes_fill_color),
    .lanes_tag          (lanes_tag)
  );

  // Coordinates
  logic [127:0] coordinate;

  coord_interp u_coord (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .advance            (advance),
    .pair_start         (pair_start),
    .pair_valid         (pair_valid),
    .next_pair          (next_pair),
    .row_partial_valid  (row_partial_valid),
    .row_valid          (row_valid),
    .pixel_partial_valid(pixel_partial_valid),
    .base               (base),
    .width_base         (width_base),
    .left_step          (left_step),
    .width_step         (width_step),
    .coordinate         (coordinate)
  );

  // Window addresses and sideband
  logic [23:0] fg_read_address;
  logic [23:0] bg_read_address;
  logic        fg_read;
  logic        bg_read;
  logic [33:0] fg_side;
  logic [33:0] bg_side;

  window_address u_address (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .coordinate_valid(coordinate_valid),
    .coordinate      (coordinate),
    .fg_issue        (fg_issue),
    .bg_issue        (bg_issue),
    .fg_read_address (fg_read_address),
    .bg_read_address (bg_read_address),
    .fg_read         (fg_read),
    .bg_read         (bg_read),
    .fg_side         (fg_side),
    .bg_side         (bg_side),
    .edge_set        (edge_set),
    .minify_set      (minify_set)
  );

  // Window banks
  logic [1023:0] fg_rdata;
  logic [1023:0] bg_rdata;

  window_store u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_move     (write_move),
    .write_beat     (write_beat),
    .fg_wdata       (fg_wdata),
    .bg_wdata       (bg_wdata),
    .fg_issue       (fg_issue),
    .bg_issue       (bg_issue),
    .fg_read_address(fg_read_address),
    .bg_read_address(bg_read_address),
    .fg_rdata       (fg_rdata),
    .bg_rdata       (bg_rdata)
  );

  // Lanes and compositor
  logic        comp_valid;
  logic [59:0] comp_pair;

  warp_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .fg_read   (fg_read),
    .bg_read   (bg_read),
    .fg_side   (fg_side),
    .bg_side   (bg_side),
    .fg_rdata  (fg_rdata),
    .bg_rdata  (bg_rdata),
    .age_limit (lanes_age_limit),
    .fill_color(lanes_fill_color),
    .comp_valid(comp_valid),
    .comp_pair (comp_pair)
  );

  // Output queue
  output_queue #(
    .QUEUE_SLOTS(QUEUE_SLOTS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .comp_valid (comp_valid),
    .comp_pair  (comp_pair),
    .comp_tag   (lanes_tag),
    .pix_ready  (pix_ready),
    .pix_valid_q(pix_valid_q),
    .pix_data   (pix_data),
    .pix_tag    (pix_tag),
    .transfer   (transfer),
    .tile_done  (tile_done)
  );

endmodule
