// Decomposition pass. Camera tiles are written alternately into two tile buffers
// while their histogram builds; each tile is read back from the cycle after its
// last write while the next tile fills the other buffer, and its pixels wait in the
// pixel FIFO until the two-means unit gives the tile's split. Classify then blends
// each pixel with its old background texel and the layer queue sends both layers.
module decomp_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cam_valid,
  input  logic [63:0]  cam_data,
  output logic         cam_ready_q,
  input  logic         bg_valid,
  input  logic [63:0]  bg_data,
  output logic         bg_ready_q,
  output logic         layer_valid_q,
  output logic [127:0] layer_data,
  input  logic         layer_ready,
  input  logic         decomp_en,
  input  logic [2:0]   blend_k,
  input  logic [15:0]  depth_base,
  input  logic [3:0]   depth_shift,
  output logic         tile_done
);

  logic [1:0]       buffer_free;
  logic             write_valid;
  logic             write_buffer;
  logic [7:0]       write_address;
  logic [45:0]      write_texel;
  logic [3:0]       write_bin;
  logic [7:0]       write_bin_not_above;
  logic             write_last;
  logic [2:0]       write_blend_k;

  logic [8:0]       first_split_count;
  logic [11:0]      first_split_sum;
  logic             copy_done;
  logic [7:0][8:0]  copy_count;
  logic [7:0][11:0] copy_sum;
  logic [11:0]      copy_total;
  logic [2:0]       copy_blend_k;

  logic             split_valid;
  logic [3:0]       split_threshold;
  logic [2:0]       split_blend_k;

  logic             read_valid;
  logic             read_buffer;
  logic [7:0]       read_address;
  logic             pixel_valid;
  logic [49:0]      pixel_data;
  logic             pixel_pop;

  logic             credit_return;
  logic             result_valid;
  logic [100:0]     result_data;

  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [63:0]      buffer_wdata;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][63:0] buffer_rdata;

  // ingest and histogram
  decomp_ingest u_ingest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cam_valid(cam_valid),
    .cam_data(cam_data),
    .cam_ready_q(cam_ready_q),
    .decomp_en(decomp_en),
    .blend_k(blend_k),
    .depth_base(depth_base),
    .depth_shift(depth_shift),
    .buffer_free(buffer_free),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_address(write_address),
    .write_texel(write_texel),
    .write_bin(write_bin),
    .write_bin_not_above(write_bin_not_above),
    .write_last(write_last),
    .write_blend_k(write_blend_k)
  );

  decomp_histogram u_histogram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pixel_valid(write_valid),
    .pixel_bin(write_bin),
    .pixel_bin_not_above(write_bin_not_above),
    .pixel_last(write_last),
    .pixel_blend_k(write_blend_k),
    .first_split_count(first_split_count),
    .first_split_sum(first_split_sum),
    .copy_done(copy_done),
    .copy_count(copy_count),
    .copy_sum(copy_sum),
    .copy_total(copy_total),
    .copy_blend_k(copy_blend_k)
  );

  decomp_two_means u_two_means (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .copy(write_valid && write_last),
    .first_split_count(first_split_count),
    .first_split_sum(first_split_sum),
    .start(copy_done),
    .candidate_count(copy_count),
    .candidate_sum(copy_sum),
    .bin_total(copy_total),
    .blend_k(copy_blend_k),
    .result_valid(split_valid),
    .result_threshold(split_threshold),
    .result_blend_k(split_blend_k)
  );

  // tile buffers: the write of ingest and the read of read-back never meet on
  // one buffer, so each port takes whichever is active
  assign buffer_wdata = {5'd0, write_bin, 9'd0, write_texel};

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign buffer_write[b] = write_valid && write_buffer == 1'(b);
    assign buffer_read[b] = read_valid && read_buffer == 1'(b);
    assign buffer_address[b] = buffer_write[b] ? write_address : read_address;
  end

  tile_buffer_ram u_tile_buffer_0 (
    .clk(clk),
    .ce(buffer_write[0] || buffer_read[0]),
    .we(buffer_write[0]),
    .addr(buffer_address[0]),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata[0])
  );

  tile_buffer_ram u_tile_buffer_1 (
    .clk(clk),
    .ce(buffer_write[1] || buffer_read[1]),
    .we(buffer_write[1]),
    .addr(buffer_address[1]),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata[1])
  );

  // read-back, classify and layers
  decomp_readback u_readback (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_last(write_last),
    .buffer_free(buffer_free),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_address(read_address),
    .read_data_0(buffer_rdata[0]),
    .read_data_1(buffer_rdata[1]),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_pop(pixel_pop)
  );

  decomp_classify u_classify (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bg_valid(bg_valid),
    .bg_data(bg_data),
    .bg_ready_q(bg_ready_q),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_pop(pixel_pop),
    .split_valid(split_valid),
    .split_threshold(split_threshold),
    .split_blend_k(split_blend_k),
    .credit_return(credit_return),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  decomp_layer_queue u_layer_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .layer_ready(layer_ready),
    .layer_valid_q(layer_valid_q),
    .layer_data(layer_data),
    .credit_return(credit_return),
    .tile_done(tile_done)
  );

endmodule
