// Self-checking top-level testbench of tapiolite against the reference model
`timescale 1ns/1ps

module tapiolite_tb;
  import tapiolite_model_pkg::*;

  localparam int REG_TIMEOUT = 200;
  localparam int MAX_ERRORS = 20;
  localparam realtime RESET_MIN_NS = 40.0;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime FOREVER_NS = 1.0e9;

  // Window read to port with pix_ready held at 1, and its limit
  localparam int PIPELINE_CYCLES = 7;
  localparam int LATENCY_LIMIT = 9;

  // Clocks and resets
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Ports
  logic cam_valid = 1'b0;
  wire cam_ready;
  logic [63:0] cam_data = '0;
  logic bg_valid = 1'b0;
  wire bg_ready;
  logic [63:0] bg_data = '0;
  wire layer_valid;
  logic layer_ready = 1'b0;
  wire [127:0] layer_data;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [511:0] fill_data = '0;
  logic mesh_valid = 1'b0;
  wire mesh_ready;
  logic [63:0] mesh_data = '0;
  wire pix_valid;
  logic pix_ready = 1'b0;
  wire [59:0] pix_data;
  wire [15:0] pix_tag;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tapiolite dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_data(cam_data),
    .bg_valid(bg_valid),
    .bg_ready(bg_ready),
    .bg_data(bg_data),
    .layer_valid(layer_valid),
    .layer_ready(layer_ready),
    .layer_data(layer_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .mesh_valid(mesh_valid),
    .mesh_ready(mesh_ready),
    .mesh_data(mesh_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  initial begin
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at a phase that no multiple of the core period meets
  initial begin
    #3.71;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Random numbers, reproducible from +seed. Generators live in classes
  // because Verilator inlines module tasks and functions at every call.
  class random_source;
    logic [63:0] state;

    function new();
      state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
      for (int n = 0; n < 4; n++)
        void'(random32());
    endfunction

    function logic [31:0] random32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function logic [63:0] random64();
      logic [63:0] value;
      value[31:0] = random32();
      value[63:32] = random32();
      return value;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * real'(random32() % 32'd1000000) / 1000000.0;
    endfunction
  endclass

  random_source rng = new();

  function automatic logic [31:0] random32();
    return rng.random32();
  endfunction

  function automatic logic [63:0] random64();
    return rng.random64();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic real random_real(real low, real high);
    return rng.random_real(low, high);
  endfunction

  // Verdict
  int errors = 0;
  int layer_total = 0;
  int pix_total = 0;
  int reg_accesses = 0;
  string test = "workload";

  function automatic void finish_bench();
    $display("checked %0d layers beats, %0d pairs and %0d register accesses in %0d cycles", layer_total, pix_total, reg_accesses, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  // Register writes as seen by the model: a write is performed at an unknown
  // core cycle between the request and the acknowledge, so a tile sampled in
  // that window may take either value.
  class register_history;
    logic [31:0] reset_value;
    logic [31:0] values [$];
    realtime starts [$];
    realtime finishes [$];
    bit maybe [$];
    logic [31:0] found [$];

    function new(logic [31:0] value);
      reset_value = value;
      clear(0.0);
    endfunction

    function void clear(realtime now);
      values.delete();
      starts.delete();
      finishes.delete();
      maybe.delete();
      values.push_back(reset_value);
      starts.push_back(now);
      finishes.push_back(now);
      maybe.push_back(1'b0);
    endfunction

    function void add(logic [31:0] value, realtime start, realtime finish, bit uncertain);
      if (!uncertain)
        for (int n = 0; n < maybe.size(); n++)
          if (maybe[n] && finishes[n] > start)
            finishes[n] = start;
      values.push_back(value);
      starts.push_back(start);
      finishes.push_back(finish);
      maybe.push_back(uncertain);
    endfunction

    function void note(logic [31:0] value);
      foreach (found[n])
        if (found[n] == value)
          return;
      found.push_back(value);
    endfunction

    // Values that a sample taken between low and high may see
    function void collect(realtime low, realtime high, bit pending, logic [31:0] pending_value, realtime pending_start);
      found.delete();
      for (int n = values.size() - 1; n >= 0; n--)
        if (finishes[n] <= low) begin
          note(values[n]);
          if (!maybe[n])
            break;
        end
      for (int n = 0; n < values.size(); n++)
        if (starts[n] < high && finishes[n] > low)
          note(values[n]);
      if (pending && pending_start < high)
        note(pending_value);
    endfunction

    function logic [31:0] latest();
      return values[values.size() - 1];
    endfunction
  endclass

  register_history history [9];

  initial begin
    for (int a = 0; a < 9; a++)
      history[a] = new(register_reset_value(8'(a)));
  end

  // Host access in flight, for the model's candidates
  bit pending_valid = 1'b0;
  logic [7:0] pending_address = '0;
  logic [31:0] pending_value = '0;
  realtime pending_start = 0.0;

  // STATUS clears: per bit, the last write of 1 to it
  realtime status_clear_start [2] = '{0.0, 0.0};
  realtime status_clear_finish [2] = '{0.0, 0.0};

  // Stream sources
  logic [63:0] cam_queue [$];
  logic [63:0] bg_queue [$];
  logic [511:0] fill_queue [$];
  logic [63:0] mesh_queue [$];
  int cam_limit = 0;
  int fill_limit = 0;
  int cam_moved = 0;
  int bg_moved = 0;
  int fill_moved = 0;
  int mesh_moved = 0;
  int cam_gap = 0;
  int bg_gap = 0;
  int fill_gap = 0;
  int mesh_gap = 0;
  int fill_late_tile = -1;
  int fill_late_from = 256;
  int fill_late_gap = 0;
  bit junk_when_idle = 1'b0;
  bit check_layer_latency = 1'b0;
  bit random_drive = 1'b0;

  // Output sinks
  int layer_stall = 0;
  int pix_stall = 0;
  int layer_burst_chance = 0;
  int pix_burst_chance = 0;
  int layer_burst = 0;
  int pix_burst = 0;
  bit layer_hold_low = 1'b0;
  bit pix_hold_low = 1'b0;
  // +pix_dip=P holds pix_ready at 0 for two edges of every P
  int pix_dip_period = 0;
  int pix_stall_after = -1;
  int pix_stall_length = 0;
  int pix_stall_end_pair = -1;
  longint pix_stall_release_cycle = -1;

  // Scoreboard state
  longint cycle = 0;
  bit checks_on = 1'b0;
  int core_epoch = 0;
  realtime core_flush_time = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int layer_moved = 0;
  int pix_moved = 0;
  bit layer_waiting = 1'b0;
  logic [127:0] layer_held = '0;
  bit pix_waiting = 1'b0;
  logic [59:0] pix_held = '0;
  logic [15:0] pix_tag_held = '0;
  bit pix_bubble_watch = 1'b0;
  longint load_start_cycle = -1;
  realtime load_start_ns = 0.0;
  realtime load_end_ns = 0.0;

  class decomp_record;
    decomp_tile model;
    realtime first_beat;
    longint last_camera_cycle;
    longint done_cycle;
    bit resolved;
    int candidate_k [$];
    int candidate_base [$];
    int candidate_shift [$];
    logic [15:0] candidate_near [$];

    function new();
      model = new();
      first_beat = 0.0;
      last_camera_cycle = -1;
      done_cycle = -1;
      resolved = 1'b0;
    endfunction
  endclass

  class warp_record;
    warp_tile model;
    realtime fill_first;
    realtime fill_last;
    longint fill_first_cycle;
    longint fill_last_cycle;
    longint first_pair_cycle;
    longint last_pair_cycle;
    realtime last_pair_time;
    bit finished;
    bit resolved;
    logic [1:0] status;
    int candidate_age [$];
    logic [29:0] candidate_fill [$];

    function new();
      model = new();
      fill_first = 0.0;
      fill_last = 0.0;
      fill_first_cycle = -1;
      fill_last_cycle = -1;
      first_pair_cycle = -1;
      last_pair_cycle = -1;
      last_pair_time = FOREVER_NS;
      finished = 1'b0;
      resolved = 1'b0;
      status = '0;
    endfunction
  endclass

  decomp_record decomp_tiles [$];
  int decomp_base = 0;
  logic [63:0] bg_beats [$];
  realtime decomp_done_times [$];
  longint decomp_done_cycles [$];

  warp_record warp_tiles [$];
  int warp_base = 0;
  warp_record warp_log [$];
  realtime warp_done_times [$];
  longint warp_done_cycles [$];

  // Stimulus coverage of window origins and offsets
  int parity_x_hits [4][3][3];
  int parity_y_hits [4][3][3];

  initial begin
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++) begin
          parity_x_hits[p][a][b] = 0;
          parity_y_hits[p][a][b] = 0;
        end
  end

  function automatic decomp_record decomp_at(int index);
    decomp_record record;
    while (decomp_base + decomp_tiles.size() <= index) begin
      record = new();
      decomp_tiles.push_back(record);
    end
    return decomp_tiles[index - decomp_base];
  endfunction

  function automatic warp_record warp_at(int index);
    warp_record record;
    while (warp_base + warp_tiles.size() <= index) begin
      record = new();
      warp_tiles.push_back(record);
      warp_log.push_back(record);
    end
    return warp_tiles[index - warp_base];
  endfunction

  // The tile's first pair has left, so its registers are sampled
  function automatic bit tile_issued(int index);
    if (index < warp_base)
      return 1'b1;
    return warp_at(index).first_pair_cycle >= 0;
  endfunction

  function automatic bit ctrl_may_enable(int bit_index, realtime now);
    register_history ctrl;
    ctrl = history[ADDR_CTRL];
    ctrl.collect(now, now, pending_valid && pending_address == ADDR_CTRL, pending_value, pending_start);
    foreach (ctrl.found[n])
      if (ctrl.found[n][bit_index])
        return 1'b1;
    return 1'b0;
  endfunction

  // Input beats
  function automatic void on_camera_beat(logic [63:0] data, realtime now);
    decomp_record record;
    record = decomp_at(cam_moved / TILE_PIXELS);
    if (record.model.pixels == 0) begin
      record.first_beat = now;
      if (cam_moved / TILE_PIXELS > decomp_base + 2)
        report_error($sformatf("camera tile %0d started while layers tile %0d was still leaving", cam_moved / TILE_PIXELS, decomp_base));
      if (!ctrl_may_enable(0, now))
        report_error($sformatf("camera tile %0d started while CTRL.DECOMP_EN was 0", cam_moved / TILE_PIXELS));
      if (load_start_cycle < 0) begin
        load_start_cycle = cycle;
        load_start_ns = now;
      end
    end
    record.model.add_camera_beat(data);
    if (record.model.complete())
      record.last_camera_cycle = cycle;
    cam_moved++;
  endfunction

  function automatic void on_fill_beat(logic [511:0] data, realtime now);
    warp_record record;
    record = warp_at(fill_moved / FILL_BEATS);
    if (record.model.fill_beats == 0) begin
      record.fill_first = now;
      record.fill_first_cycle = cycle;
      if (!ctrl_may_enable(1, now))
        report_error($sformatf("window fill %0d started while CTRL.WARP_EN was 0", fill_moved / FILL_BEATS));
      if (load_start_cycle < 0) begin
        load_start_cycle = cycle;
        load_start_ns = now;
      end
    end
    record.model.add_fill_beat(data);
    if (record.model.fill_complete()) begin
      record.fill_last = now;
      record.fill_last_cycle = cycle;
    end
    if (record.model.fill_complete() && record.model.mesh_complete())
      record.status = record.model.status_bits();
    fill_moved++;
  endfunction

  function automatic void on_mesh_beat(logic [63:0] data);
    warp_record record;
    record = warp_at(mesh_moved / MESH_BEATS);
    record.model.add_mesh_beat(data);
    if (record.model.fill_complete() && record.model.mesh_complete())
      record.status = record.model.status_bits();
    mesh_moved++;
  endfunction

  // Candidates of the sampled tile configuration
  function automatic void resolve_decomp(decomp_record record);
    register_history blend;
    register_history range;
    blend = history[ADDR_BLEND];
    range = history[ADDR_DEPTH_RANGE];
    blend.collect(record.first_beat, record.first_beat, pending_valid && pending_address == ADDR_BLEND, pending_value, pending_start);
    range.collect(record.first_beat, record.first_beat, pending_valid && pending_address == ADDR_DEPTH_RANGE, pending_value, pending_start);
    foreach (blend.found[a])
      foreach (range.found[b]) begin
        record.candidate_k.push_back(int'(blend.found[a][2:0]));
        record.candidate_base.push_back(int'(range.found[b][15:0]));
        record.candidate_shift.push_back(int'(range.found[b][19:16]));
        record.candidate_near.push_back(record.model.near(int'(range.found[b][15:0]), int'(range.found[b][19:16])));
      end
    record.resolved = 1'b1;
  endfunction

  function automatic void resolve_warp(warp_record record, realtime now);
    register_history age;
    register_history fill;
    age = history[ADDR_AGE_LIMIT];
    fill = history[ADDR_FILL_COLOR];
    age.collect(record.fill_last, now, pending_valid && pending_address == ADDR_AGE_LIMIT, pending_value, pending_start);
    fill.collect(record.fill_last, now, pending_valid && pending_address == ADDR_FILL_COLOR, pending_value, pending_start);
    foreach (age.found[a])
      foreach (fill.found[b]) begin
        record.candidate_age.push_back(int'(age.found[a][7:0]));
        record.candidate_fill.push_back(fill.found[b][29:0]);
      end
    record.resolved = 1'b1;
  endfunction

  // Output beats
  function automatic void on_layer_beat(logic [127:0] data, realtime now);
    decomp_record record;
    int n;
    int keep;
    logic [127:0] expected;
    logic [127:0] first_expected;
    logic [63:0] old;
    int tile;
    tile = layer_moved / TILE_PIXELS;
    n = layer_moved % TILE_PIXELS;
    layer_moved++;
    layer_total++;
    if (decomp_tiles.size() == 0 || !decomp_tiles[0].model.complete()) begin
      report_error($sformatf("layers beat %0d of tile %0d left before its tile's last camera beat moved", n, tile));
      return;
    end
    if (bg_beats.size() == 0) begin
      report_error($sformatf("layers beat %0d of tile %0d left before its old background beat moved", n, tile));
      return;
    end
    record = decomp_tiles[0];
    old = bg_beats.pop_front();
    if (n == 0 && check_layer_latency && cycle - record.last_camera_cycle > 20)
      report_error($sformatf("layers tile %0d: first beat left %0d cycles after its last camera beat, above 20", tile, cycle - record.last_camera_cycle));
    if (!record.resolved)
      resolve_decomp(record);
    keep = 0;
    first_expected = record.model.layer_beat(n, old, record.candidate_near[0], record.candidate_base[0], record.candidate_shift[0], record.candidate_k[0]);
    for (int c = 0; c < record.candidate_k.size(); c++) begin
      expected = record.model.layer_beat(n, old, record.candidate_near[c], record.candidate_base[c], record.candidate_shift[c], record.candidate_k[c]);
      if (expected == data) begin
        record.candidate_k[keep] = record.candidate_k[c];
        record.candidate_base[keep] = record.candidate_base[c];
        record.candidate_shift[keep] = record.candidate_shift[c];
        record.candidate_near[keep] = record.candidate_near[c];
        keep++;
      end
    end
    if (keep == 0) begin
      report_error($sformatf("layers tile %0d beat %0d (camera %h, old %h, k %0d, base %0d, shift %0d, near bins %h): expected %h, got %h",
                             tile, n, record.model.camera[n], old, record.candidate_k[0], record.candidate_base[0],
                             record.candidate_shift[0], record.candidate_near[0], first_expected, data));
      keep = 1;
    end
    while (record.candidate_k.size() > keep) begin
      void'(record.candidate_k.pop_back());
      void'(record.candidate_base.pop_back());
      void'(record.candidate_shift.pop_back());
      void'(record.candidate_near.pop_back());
    end
    if (n == TILE_PIXELS - 1) begin
      record.done_cycle = cycle;
      decomp_done_times.push_back(now);
      decomp_done_cycles.push_back(cycle);
      void'(decomp_tiles.pop_front());
      decomp_base++;
      load_end_ns = now;
    end
  endfunction

  function automatic void note_coverage(warp_tile model, int pair);
    footprint_t left;
    footprint_t right;
    int parity;
    for (int layer = 0; layer < 2; layer++) begin
      model.footprints(layer, pair, left, right);
      parity = ((left.x - left.dx) / 2) % 2 + 2 * (((left.y - left.dy) / 2) % 2);
      parity_x_hits[parity][left.dx][right.dx]++;
      parity_y_hits[parity][left.dy][right.dy]++;
    end
  endfunction

  function automatic void on_pix_beat(logic [59:0] data, logic [15:0] tag, realtime now);
    warp_record record;
    int p;
    int keep;
    int tile;
    logic [59:0] expected;
    logic [59:0] first_expected;
    tile = pix_moved / TILE_PAIRS;
    p = pix_moved % TILE_PAIRS;
    pix_moved++;
    pix_total++;
    if (warp_tiles.size() == 0 || !warp_tiles[0].model.fill_complete() || !warp_tiles[0].model.mesh_complete()) begin
      report_error($sformatf("pair %0d of output tile %0d left before its mesh record and window fill had moved", p, tile));
      return;
    end
    record = warp_tiles[0];
    if (p == 0)
      record.first_pair_cycle = cycle;
    if (!record.resolved)
      resolve_warp(record, now);
    note_coverage(record.model, p);
    if (tag != record.model.tag)
      report_error($sformatf("output tile %0d pair %0d: tag expected %h, got %h", tile, p, record.model.tag, tag));
    keep = 0;
    first_expected = record.model.pair_data(p, record.candidate_age[0], record.candidate_fill[0]);
    for (int c = 0; c < record.candidate_age.size(); c++) begin
      expected = record.model.pair_data(p, record.candidate_age[c], record.candidate_fill[c]);
      if (expected == data) begin
        record.candidate_age[keep] = record.candidate_age[c];
        record.candidate_fill[keep] = record.candidate_fill[c];
        keep++;
      end
    end
    if (keep == 0) begin
      report_error($sformatf("output tile %0d pair %0d (age limit %0d, fill colour %h): expected %h, got %h",
                             tile, p, record.candidate_age[0], record.candidate_fill[0], first_expected, data));
      report_pair(record.model, p);
      keep = 1;
    end
    while (record.candidate_age.size() > keep) begin
      void'(record.candidate_age.pop_back());
      void'(record.candidate_fill.pop_back());
    end
    if (p == TILE_PAIRS - 1) begin
      record.last_pair_cycle = cycle;
      record.last_pair_time = now;
      record.finished = 1'b1;
      warp_done_times.push_back(now);
      warp_done_cycles.push_back(cycle);
      void'(warp_tiles.pop_front());
      warp_base++;
      load_end_ns = now;
    end
  endfunction

  function automatic void report_pair(warp_tile model, int pair);
    footprint_t f [2];
    for (int layer = 0; layer < 2; layer++) begin
      model.footprints(layer, pair, f[0], f[1]);
      for (int k = 0; k < 2; k++)
        $display("  layer %0d pixel %0d: u %0d v %0d x %0d y %0d fx %0d fy %0d dx %0d dy %0d texels %h %h %h %h -> %h",
                 layer, k, f[k].u, f[k].v, f[k].x, f[k].y, f[k].fx, f[k].fy, f[k].dx, f[k].dy,
                 model.texels[layer][f[k].y][f[k].x], model.texels[layer][f[k].y][f[k].x + 1],
                 model.texels[layer][f[k].y + 1][f[k].x], model.texels[layer][f[k].y + 1][f[k].x + 1],
                 model.sample(layer, f[k]));
    end
  endfunction

  // Core reset: beats in flight are lost and every register returns to reset
  function automatic void flush_core(realtime now);
    cam_queue.delete();
    bg_queue.delete();
    fill_queue.delete();
    mesh_queue.delete();
    cam_limit = 0;
    fill_limit = 0;
    cam_moved = 0;
    bg_moved = 0;
    fill_moved = 0;
    mesh_moved = 0;
    layer_moved = 0;
    pix_moved = 0;
    decomp_tiles.delete();
    decomp_base = 0;
    bg_beats.delete();
    decomp_done_times.delete();
    decomp_done_cycles.delete();
    warp_tiles.delete();
    warp_base = 0;
    warp_log.delete();
    warp_done_times.delete();
    warp_done_cycles.delete();
    for (int a = 0; a < 9; a++)
      history[a].clear(now);
    for (int b = 0; b < 2; b++) begin
      status_clear_start[b] = now;
      status_clear_finish[b] = now;
    end
    layer_waiting = 1'b0;
    pix_waiting = 1'b0;
    core_flush_time = now;
    core_epoch++;
    checks_on = 1'b1;
  endfunction

  function automatic bit sink_ready(input bit hold_low, input int stall, input int burst_chance, inout int burst);
    if (hold_low)
      return 1'b0;
    if (burst > 0) begin
      burst--;
      return 1'b0;
    end
    if (burst_chance > 0 && chance(burst_chance)) begin
      burst = random_range(8, 60);
      return 1'b0;
    end
    return !chance(stall);
  endfunction

  function automatic bit fill_may_offer();
    int tile;
    int beat;
    tile = fill_moved / FILL_BEATS;
    beat = fill_moved % FILL_BEATS;
    if (fill_moved >= fill_limit)
      return 1'b0;
    if (tile == fill_late_tile && beat >= fill_late_from)
      return !chance(fill_late_gap);
    return !chance(fill_gap);
  endfunction

  // Core-side driver and monitor: one block so that every edge is handled in one order
  realtime last_clk_edge = 0.0;
  realtime last_reg_edge = 0.0;

  always @(posedge reg_clk)
    last_reg_edge = $realtime;

  always @(posedge clk) begin
    realtime now;
    bit quiet;
    bit cam_move;
    bit bg_move;
    bit fill_move;
    bit mesh_move;
    bit layer_move;
    bit pix_move;
    bit sink;
    now = $realtime;
    last_clk_edge = now;
    cycle++;
    cam_move = cam_valid && cam_ready;
    bg_move = bg_valid && bg_ready;
    fill_move = fill_valid && fill_ready;
    mesh_move = mesh_valid && mesh_ready;
    layer_move = layer_valid && layer_ready;
    pix_move = pix_valid && pix_ready;

    // Reset edges. In scan mode rst_n gates the ports directly, so they may
    // wake at the first edge after it rises.
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    quiet = checks_on && ((!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 2 && !scan_mode));

    if (quiet && (cam_ready || bg_ready || fill_ready || mesh_ready || layer_valid || pix_valid))
      report_error($sformatf("a core stream offers or accepts a beat while the core is in reset (ready cam %b bg %b fill %b mesh %b, valid layer %b pix %b)",
                             cam_ready, bg_ready, fill_ready, mesh_ready, layer_valid, pix_valid));
    // scan_out carries the last flop of each chain once the chains are
    // stitched, and has no functional meaning, so it is not checked here.

    // Beats that moved
    if (cam_move) begin
      if (checks_on)
        on_camera_beat(cam_data, now);
      if (cam_queue.size() > 0)
        void'(cam_queue.pop_front());
    end
    if (bg_move) begin
      if (checks_on) begin
        bg_beats.push_back(bg_data);
        bg_moved++;
      end
      if (bg_queue.size() > 0)
        void'(bg_queue.pop_front());
    end
    if (fill_move) begin
      if (checks_on)
        on_fill_beat(fill_data, now);
      if (fill_queue.size() > 0)
        void'(fill_queue.pop_front());
    end
    if (mesh_move) begin
      if (checks_on)
        on_mesh_beat(mesh_data);
      if (mesh_queue.size() > 0)
        void'(mesh_queue.pop_front());
    end

    // Output beats
    if (checks_on && layer_waiting && (!layer_valid || layer_data !== layer_held))
      report_error($sformatf("layers beat withdrawn or changed before it moved: held %h, now valid %b data %h", layer_held, layer_valid, layer_data));
    if (checks_on && pix_waiting && (!pix_valid || pix_data !== pix_held || pix_tag !== pix_tag_held))
      report_error($sformatf("pixel pair withdrawn or changed before it moved: held %h, now valid %b data %h", pix_held, pix_valid, pix_data));
    if (checks_on && pix_bubble_watch && !pix_valid)
      report_error($sformatf("no pair offered in cycle %0d after the pix_ready stall ended (pair %0d next)", cycle, pix_moved));
    if (layer_move && checks_on)
      on_layer_beat(layer_data, now);
    if (pix_move && checks_on)
      on_pix_beat(pix_data, pix_tag, now);
    layer_waiting = checks_on && layer_valid && !layer_ready;
    layer_held = layer_data;
    pix_waiting = checks_on && pix_valid && !pix_ready;
    pix_held = pix_data;
    pix_tag_held = pix_tag;

    // Reset acts two edges after rst_n falls
    if (!rst_n && core_low_edges == 2)
      flush_core(now);

    // Next inputs
    if (random_drive) begin
      cam_valid <= random32() % 2 == 0;
      cam_data <= random64();
      bg_valid <= random32() % 2 == 0;
      bg_data <= random64();
      fill_valid <= random32() % 2 == 0;
      fill_data <= {8{random64()}};
      mesh_valid <= random32() % 2 == 0;
      mesh_data <= random64();
      layer_ready <= random32() % 2 == 0;
      pix_ready <= random32() % 2 == 0;
    end else begin
      if (!(cam_valid && !cam_move) || cam_queue.size() == 0) begin
        if (cam_queue.size() > 0 && cam_moved < cam_limit && !chance(cam_gap)) begin
          cam_valid <= 1'b1;
          cam_data <= cam_queue[0];
        end else begin
          cam_valid <= 1'b0;
          if (junk_when_idle)
            cam_data <= random64();
        end
      end
      if (!(bg_valid && !bg_move) || bg_queue.size() == 0) begin
        if (bg_queue.size() > 0 && !chance(bg_gap)) begin
          bg_valid <= 1'b1;
          bg_data <= bg_queue[0];
        end else begin
          bg_valid <= 1'b0;
          if (junk_when_idle)
            bg_data <= random64();
        end
      end
      if (!(fill_valid && !fill_move) || fill_queue.size() == 0) begin
        if (fill_queue.size() > 0 && fill_may_offer()) begin
          fill_valid <= 1'b1;
          fill_data <= fill_queue[0];
        end else begin
          fill_valid <= 1'b0;
          if (junk_when_idle)
            fill_data <= {8{random64()}};
        end
      end
      if (!(mesh_valid && !mesh_move) || mesh_queue.size() == 0) begin
        if (mesh_queue.size() > 0 && !chance(mesh_gap)) begin
          mesh_valid <= 1'b1;
          mesh_data <= mesh_queue[0];
        end else begin
          mesh_valid <= 1'b0;
          if (junk_when_idle)
            mesh_data <= random64();
        end
      end

      // Output sinks, with one directed stall after a given pair
      if (pix_stall_after >= 0 && pix_moved >= pix_stall_after) begin
        pix_stall_after = -1;
        pix_hold_low = 1'b1;
        pix_stall_release_cycle = cycle + pix_stall_length;
      end
      if (pix_hold_low && pix_stall_release_cycle >= 0 && cycle >= pix_stall_release_cycle) begin
        pix_hold_low = 1'b0;
        pix_stall_release_cycle = -1;
        pix_bubble_watch = 1'b1;
      end
      if (pix_bubble_watch && pix_moved >= pix_stall_end_pair)
        pix_bubble_watch = 1'b0;
      sink = sink_ready(layer_hold_low, layer_stall, layer_burst_chance, layer_burst);
      layer_ready <= sink;
      sink = sink_ready(pix_hold_low, pix_stall, pix_burst_chance, pix_burst);
      if (pix_dip_period > 0)
        sink = cycle % longint'(pix_dip_period) < longint'(pix_dip_period - 2);
      pix_ready <= sink;
    end
  end

  // Register port monitor
  int reg_low_edges = 0;
  int core_low_reg_edges = 0;
  int core_high_reg_edges = 0;
  bit reg_checks_on = 1'b0;
  logic reg_ack_last = 1'b0;
  logic reg_req_last = 1'b0;
  logic [31:0] reg_rdata_last = '0;
  int reg_host_resets = 0;
  int reg_side_resets = 0;
  bit last_access_reg_reset = 1'b0;
  bit reg_random_drive = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_low_edges++;
    else
      reg_low_edges = 0;
    if (!rst_n) begin
      core_low_reg_edges++;
      core_high_reg_edges = 0;
    end else begin
      core_high_reg_edges++;
      core_low_reg_edges = 0;
    end
    if (!reg_rst_n && reg_low_edges == 2)
      reg_checks_on = 1'b1;
    if (reg_checks_on) begin
      if (!reg_rst_n && reg_low_edges >= 3 && reg_ack !== 1'b0)
        report_error("reg_ack is not 0 while the register port is in reset");
      if (reg_ack && !reg_ack_last && !reg_req_last && reg_rst_n)
        report_error("reg_ack rose without a request");
      if (reg_ack && ((!rst_n && core_low_reg_edges >= 5) || (rst_n && core_high_reg_edges <= 2 && checks_on)))
        report_error("reg_ack is not 0 while the core is in reset or within two reg_clk cycles of its end");
      if (reg_ack && reg_ack_last && reg_rdata !== reg_rdata_last)
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_last, reg_rdata));
    end
    reg_ack_last = reg_checks_on ? reg_ack : 1'b0;
    reg_req_last = reg_req;
    reg_rdata_last = reg_rdata;
    if (reg_random_drive) begin
      reg_req <= random32() % 2 == 0;
      reg_we <= random32() % 2 == 0;
      reg_addr <= 8'(random32());
      reg_wdata <= random32();
    end
  end

  // Register host: four-phase access, one at a time. The host samples and
  // drives on falling edges of reg_clk, away from the block's own edge. One
  // process performs every access; callers post a request and wait.
  localparam int HOST_PLAIN = 0;
  localparam int HOST_CHECK = 1;
  localparam int HOST_EXPECT = 2;
  bit reg_busy = 1'b0;
  bit host_request = 1'b0;
  bit host_done = 1'b0;
  bit host_write = 1'b0;
  logic [7:0] host_address = '0;
  logic [31:0] host_data = '0;
  int host_mode = 0;
  logic [31:0] host_expected = '0;
  logic [31:0] host_rdata = '0;
  realtime host_start = 0.0;
  realtime host_finish = 0.0;
  bit host_aborted = 1'b0;
  bit host_core_reset = 1'b0;

  function automatic void record_write(logic [7:0] address, logic [31:0] data, realtime start, realtime finish, bit uncertain);
    if (address == ADDR_STATUS) begin
      for (int b = 0; b < 2; b++)
        if (data[b]) begin
          status_clear_start[b] = start;
          status_clear_finish[b] = uncertain ? FOREVER_NS : finish;
        end
    end else if (register_write_mask(address) != 0) begin
      history[address].add(data & register_write_mask(address), start, finish, uncertain);
    end
  endfunction

  // Expected read values of one register, as a range for counters
  function automatic int tiles_before(realtime times [$], realtime limit);
    int count;
    count = 0;
    foreach (times[n])
      if (times[n] < limit)
        count++;
    return count;
  endfunction

  function automatic void check_status(logic [31:0] value, realtime start, realtime finish);
    bit must;
    bit may;
    if (value[31:2] != 0)
      report_error($sformatf("STATUS read %h: unlisted bits set", value));
    for (int b = 0; b < 2; b++) begin
      must = 1'b0;
      may = 1'b0;
      foreach (warp_log[n]) begin
        if (!warp_log[n].status[b] || !warp_log[n].model.fill_complete() || !warp_log[n].model.mesh_complete())
          continue;
        if (warp_log[n].fill_first > status_clear_finish[b] && warp_log[n].last_pair_time < start)
          must = 1'b1;
        if (warp_log[n].fill_first < finish && warp_log[n].last_pair_time > status_clear_start[b])
          may = 1'b1;
      end
      if (must && !value[b])
        report_error($sformatf("STATUS read %h: bit %0d clear, but a finished tile set it after the last clear", value, b));
      if (!may && value[b])
        report_error($sformatf("STATUS read %h: bit %0d set, but no tile since the last clear sets it", value, b));
    end
  endfunction

  // A read against the model: exact, a set of values, or a range for counters
  function automatic void check_read(logic [7:0] address, logic [31:0] value, realtime start, realtime finish, bit reset_seen);
    int low;
    int high;
    if (reset_seen) begin
      if (value != 0 && address != ADDR_ID && register_write_mask(address) == 0)
        return;
      finish = core_flush_time;
    end
    case (address)
      ADDR_ID:
        if (value != ID_VALUE && !(reset_seen && value == 0))
          report_error($sformatf("ID read %h, expected %h", value, ID_VALUE));
      ADDR_STATUS:
        if (!reset_seen)
          check_status(value, start, finish);
      ADDR_DECOMP_TILES: begin
        low = tiles_before(decomp_done_times, start);
        high = tiles_before(decomp_done_times, finish);
        if (!reset_seen && (int'(value) < low || int'(value) > high))
          report_error($sformatf("DECOMP_TILES read %0d, expected %0d to %0d", value, low, high));
      end
      ADDR_WARP_TILES: begin
        low = tiles_before(warp_done_times, start);
        high = tiles_before(warp_done_times, finish);
        if (!reset_seen && (int'(value) < low || int'(value) > high))
          report_error($sformatf("WARP_TILES read %0d, expected %0d to %0d", value, low, high));
      end
      default:
        if (register_write_mask(address) == 0) begin
          if (value != 0)
            report_error($sformatf("unmapped address %h read %h, expected 0", address, value));
        end else begin
          bit match;
          register_history known;
          known = history[address];
          known.collect(start, finish, 1'b0, '0, 0.0);
          match = reset_seen && value == 0;
          foreach (known.found[n])
            if (known.found[n] == value)
              match = 1'b1;
          if (!match)
            report_error($sformatf("register %h read %h, expected %h", address, value, known.found[0]));
        end
    endcase
  endfunction

  initial begin
    int resets;
    int side_resets;
    int epoch;
    int waited;
    forever begin
      wait (host_request && !host_done);
      host_aborted = 1'b0;
      host_core_reset = 1'b0;
      host_rdata = '0;
      waited = 0;
      @(negedge reg_clk);
      while ((!reg_rst_n || reg_ack) && waited < REG_TIMEOUT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (waited >= REG_TIMEOUT)
        report_error("reg_ack did not fall before a new access");
      resets = reg_host_resets;
      side_resets = reg_side_resets;
      epoch = core_epoch;
      if (host_write) begin
        pending_valid = 1'b1;
        pending_address = host_address;
        pending_value = host_data & register_write_mask(host_address);
      end
      host_start = $realtime;
      pending_start = host_start;
      reg_req <= 1'b1;
      reg_we <= host_write;
      reg_addr <= host_address;
      reg_wdata <= host_write ? host_data : random32();
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && resets == reg_host_resets && waited < REG_TIMEOUT);
      host_finish = $realtime;
      if (resets != reg_host_resets) begin
        host_aborted = 1'b1;
        if (host_write && epoch == core_epoch)
          record_write(host_address, host_data, host_start, FOREVER_NS, 1'b1);
        pending_valid = 1'b0;
      end else begin
        if (waited >= REG_TIMEOUT)
          report_error($sformatf("register access to %h not acknowledged", host_address));
        host_rdata = reg_rdata;
        reg_accesses++;
        reg_req <= 1'b0;
        reg_wdata <= random32();
        host_core_reset = epoch != core_epoch;
        last_access_reg_reset = side_resets != reg_side_resets;
        if (host_write && host_rdata !== 32'h0)
          report_error($sformatf("write to %h acknowledged with reg_rdata %h, expected 0", host_address, host_rdata));
        if (host_write && !host_core_reset)
          record_write(host_address, host_data, host_start, host_finish, last_access_reg_reset);
        pending_valid = 1'b0;
        if (host_mode == HOST_CHECK)
          check_read(host_address, host_rdata, host_start, host_finish, host_core_reset);
        if (host_mode == HOST_EXPECT && host_rdata !== host_expected)
          report_error($sformatf("register %h read %h, expected %h", host_address, host_rdata, host_expected));
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack && resets == reg_host_resets && waited < REG_TIMEOUT);
        if (waited >= REG_TIMEOUT)
          report_error($sformatf("reg_ack did not fall after the access to %h", host_address));
      end
      host_done = 1'b1;
    end
  end

  task automatic reg_call(bit write, logic [7:0] address, logic [31:0] data, int mode, logic [31:0] expected);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_mode = mode;
    host_expected = expected;
    host_request = 1'b1;
    wait (host_done);
    host_request = 1'b0;
    host_done = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output realtime start, output realtime finish,
                            output bit aborted, output bit core_reset_seen);
    reg_call(write, address, data, HOST_PLAIN, '0);
    rdata = host_rdata;
    start = host_start;
    finish = host_finish;
    aborted = host_aborted;
    core_reset_seen = host_core_reset;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    reg_call(1'b1, address, data, HOST_PLAIN, '0);
  endtask

  task automatic reg_read_check(logic [7:0] address, output logic [31:0] value);
    reg_call(1'b0, address, '0, HOST_CHECK, '0);
    value = host_rdata;
  endtask

  task automatic reg_check(logic [7:0] address);
    reg_call(1'b0, address, '0, HOST_CHECK, '0);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected);
    reg_call(1'b0, address, '0, HOST_EXPECT, expected);
  endtask

  // Stimulus: a layer's mesh as an affine map plus a corner offset, in texels
  typedef struct {
    real u;
    real v;
    real su;
    real sv;
    real tu;
    real tv;
    int jitter;
  } mesh_shape_t;

  // Window contents: present share of the foreground (percent, or -1 for a
  // straight foreground edge), the background age range, a depth pattern and
  // the one depth of both layers in pattern 3
  typedef struct {
    int present_share;
    int age_low;
    int age_high;
    int depth_mode;
    int depth_level;
  } window_style_t;

  class stimulus;
    random_source source;
    int tile_tag;
    logic [63:0] camera_beats [$];
    logic [63:0] old_beats [$];
    logic [63:0] mesh_beats [$];
    logic [511:0] fill_beats [$];

    function new(random_source shared);
      source = shared;
      tile_tag = 0;
    endfunction

    function logic [31:0] random32();
      return source.random32();
    endfunction

    function logic [63:0] random64();
      return source.random64();
    endfunction

    function int random_range(int low, int high);
      return source.random_range(low, high);
    endfunction

    function bit chance(int percent);
      return source.chance(percent);
    endfunction

    function real random_real(real low, real high);
      return source.random_real(low, high);
    endfunction

  
    function int clip(int value, int low, int high);
      return (value < low) ? low : ((value > high) ? high : value);
    endfunction

    function int depth_in_bin(int bin, int base, int shift);
      int low;
      low = base + (bin << shift);
      if (low > 65535)
        return random_range(base, 65535);
      return clip(low + random_range(0, (1 << shift) - 1), 0, 65535);
    endfunction

    // Styles: 0 two clusters, 1 depths 0 and 65535, 2 one depth, 3 any depth,
    // 4 background at age 254 and 255, 5 a few bins of random weight, 6 the top bins
    function void decomp_tile(int style, int base, int shift);
      int near_bin;
      int far_bin;
      int near_share;
      int single;
      int depth;
      int spread;
      int pick;
      int spread_bin [6];
      int spread_weight [6];
      logic [63:0] camera;
      logic [63:0] old;
      near_bin = random_range(0, 6);
      far_bin = random_range(near_bin + 2, 15);
      near_share = random_range(10, 90);
      single = random_range(0, 65535);
      spread = random_range(2, 6);
      for (int b = 0; b < spread; b++) begin
        spread_bin[b] = random_range(0, 15);
        spread_weight[b] = random_range(1, 100);
      end
      for (int n = 0; n < TILE_PIXELS; n++) begin
        case (style)
          1: depth = chance(50) ? 0 : 65535;
          2: depth = single;
          3: depth = random_range(0, 65535);
          5: begin
            pick = random_range(0, spread - 1);
            if (!chance(spread_weight[pick]))
              pick = 0;
            depth = depth_in_bin(spread_bin[pick], base, shift);
          end
          6: depth = depth_in_bin(random_range(12, 15), base, shift);
          default:
            if (chance(4))
              depth = (base > 0) ? random_range(0, base - 1) : 0;
            else if (chance(4))
              depth = random_range(clip(base + (16 << shift), 0, 65535), 65535);
            else
              depth = depth_in_bin(chance(near_share) ? near_bin : far_bin, base, shift);
        endcase
        camera = random64();
        camera[45:30] = depth[15:0];
        old = random64();
        if (style == 4)
          old[53:46] = chance(50) ? 8'd254 : 8'd255;
        else if (chance(10))
          old[53:46] = 8'(random_range(250, 255));
        if (style == 1)
          old[45:30] = chance(50) ? 16'd0 : 16'd65535;
        camera_beats.push_back(camera);
        old_beats.push_back(old);
      end
    endfunction

    // A tile of given bin counts in random order, ending on a pixel of last_bin
    function void histogram_tile(int counts [16], int last_bin, int base, int shift);
      int depths [TILE_PIXELS];
      int filled;
      int other;
      int depth;
      logic [63:0] camera;
      filled = 0;
      for (int b = 0; b < 16; b++)
        for (int c = 0; c < counts[b]; c++) begin
          depths[filled] = depth_in_bin(b, base, shift);
          filled++;
        end

      for (int n = TILE_PIXELS - 1; n > 0; n--) begin
        other = random_range(0, n);
        depth = depths[n];
        depths[n] = depths[other];
        depths[other] = depth;
      end

      for (int n = 0; n < TILE_PIXELS; n++)
        if (depth_bin(depths[n], base, shift) == last_bin) begin
          depth = depths[n];
          depths[n] = depths[TILE_PIXELS - 1];
          depths[TILE_PIXELS - 1] = depth;
          break;
        end

      for (int n = 0; n < TILE_PIXELS; n++) begin
        camera = random64();
        camera[45:30] = depths[n][15:0];
        camera_beats.push_back(camera);
        old_beats.push_back(random64());
      end
    endfunction

    // Mesh records and window fills
    function logic [31:0] corner_word(real u, real v);
      int iu;
      int iv;
      iu = clip(int'(u * 64.0), -32768, 32767);
      iv = clip(int'(v * 64.0), -32768, 32767);
      return make_corner(iu, iv);
    endfunction

    function void shape_corners(mesh_shape_t shape, output logic [31:0] tl, output logic [31:0] tr,
                                          output logic [31:0] bl, output logic [31:0] br);
      tl = corner_word(shape.u, shape.v);
      tr = corner_word(shape.u + 16.0 * shape.su, shape.v + 16.0 * shape.sv);
      bl = corner_word(shape.u + 16.0 * shape.tu, shape.v + 16.0 * shape.tv);
      br = corner_word(shape.u + 16.0 * (shape.su + shape.tu) + real'(shape.jitter) / 64.0,
                       shape.v + 16.0 * (shape.sv + shape.tv) - real'(shape.jitter) / 64.0);
    endfunction

    // A layer's mesh: scale in texels a pixel, rotation, and where it sits
    // (0 inside the window, 1 to 4 across the left, right, top or bottom edge)
    function mesh_shape_t random_shape(real scale, real angle, bit mirror, int place);
      mesh_shape_t shape;
      real stretch;
      real corner_u [4];
      real corner_v [4];
      real low_u;
      real high_u;
      real low_v;
      real high_v;
      stretch = random_real(0.9, 1.1);
      shape.su = scale * $cos(angle);
      shape.sv = scale * $sin(angle);
      shape.tu = -scale * stretch * $sin(angle) * (mirror ? -1.0 : 1.0);
      shape.tv = scale * stretch * $cos(angle) * (mirror ? -1.0 : 1.0);
      shape.jitter = random_range(-6, 6);
      corner_u[0] = 0.0;
      corner_v[0] = 0.0;
      corner_u[1] = 16.0 * shape.su;
      corner_v[1] = 16.0 * shape.sv;
      corner_u[2] = 16.0 * shape.tu;
      corner_v[2] = 16.0 * shape.tv;
      corner_u[3] = corner_u[1] + corner_u[2];
      corner_v[3] = corner_v[1] + corner_v[2];
      low_u = corner_u[0];
      high_u = corner_u[0];
      low_v = corner_v[0];
      high_v = corner_v[0];
      for (int c = 1; c < 4; c++) begin
        low_u = (corner_u[c] < low_u) ? corner_u[c] : low_u;
        high_u = (corner_u[c] > high_u) ? corner_u[c] : high_u;
        low_v = (corner_v[c] < low_v) ? corner_v[c] : low_v;
        high_v = (corner_v[c] > high_v) ? corner_v[c] : high_v;
      end
      if (high_u - low_u < 30.4)
        shape.u = -low_u + random_real(0.25, 30.7 - (high_u - low_u));
      else
        shape.u = -low_u + random_real(-2.0, 0.5);
      if (high_v - low_v < 30.4)
        shape.v = -low_v + random_real(0.25, 30.7 - (high_v - low_v));
      else
        shape.v = -low_v + random_real(-2.0, 0.5);
      case (place)
        1: shape.u = -low_u - random_real(0.02, 4.0);
        2: shape.u = -high_u + 31.0 + random_real(0.0, 4.0);
        3: shape.v = -low_v - random_real(0.02, 4.0);
        4: shape.v = -high_v + 31.0 + random_real(0.0, 4.0);
        default: ;
      endcase
      return shape;
    endfunction

    function mesh_shape_t magnified_shape();
      return random_shape(random_real(0.35, 0.97), random_real(0.0, 6.2832), chance(30), 0);
    endfunction

    function window_style_t default_window();
      window_style_t style;
      style.present_share = random_range(-1, 100);
      style.age_low = 0;
      style.age_high = 64;
      style.depth_mode = 0;
      style.depth_level = 0;
      return style;
    endfunction

    function logic [63:0] window_texel(int layer, int x, int y, window_style_t style, real edge_a, real edge_b, real edge_c);
      logic [63:0] t;
      bit present;
      t = random64();
      if (layer == 0) begin
        if (style.present_share < 0)
          present = edge_a * real'(x) + edge_b * real'(y) > edge_c;
        else
          present = chance(style.present_share);
        t[54] = present;
        t[53:46] = 8'(random_range(0, 255));
        case (style.depth_mode)
          1: t[45:30] = 16'(random_range(1000, 1003));
          2: t[45:30] = chance(50) ? 16'd0 : 16'd65535;
          3: t[45:30] = 16'(style.depth_level);
          default: t[45:30] = 16'(random_range(0, 40000));
        endcase
      end else begin
        t[54] = !chance(3);
        t[53:46] = 8'(random_range(style.age_low, style.age_high));
        case (style.depth_mode)
          1: t[45:30] = 16'(random_range(1000, 1003));
          2: t[45:30] = chance(50) ? 16'd0 : 16'd65535;
          3: t[45:30] = 16'(style.depth_level);
          default: t[45:30] = 16'(random_range(20000, 65535));
        endcase
      end
      return t;
    endfunction

    function void warp_tile(mesh_shape_t foreground, mesh_shape_t background, window_style_t style);
      logic [31:0] corners [2][4];
      logic [63:0] texels [2][32][32];
      logic [511:0] beat;
      real edge_a;
      real edge_b;
      real edge_c;
      int layer;
      int qx;
      int qy;
      shape_corners(foreground, corners[0][0], corners[0][1], corners[0][2], corners[0][3]);
      shape_corners(background, corners[1][0], corners[1][1], corners[1][2], corners[1][3]);
      tile_tag = (tile_tag + 1 + random_range(0, 3)) % 65536;
      mesh_beats.push_back({48'd0, 16'(tile_tag)});
      mesh_beats.push_back({corners[0][1], corners[0][0]});
      mesh_beats.push_back({corners[0][3], corners[0][2]});
      mesh_beats.push_back({corners[1][1], corners[1][0]});
      mesh_beats.push_back({corners[1][3], corners[1][2]});
      edge_a = random_real(-1.0, 1.0);
      edge_b = random_real(-1.0, 1.0);
      edge_c = random_real(-10.0, 10.0) + 15.5 * (edge_a + edge_b);
      for (int l = 0; l < 2; l++)
        for (int y = 0; y < 32; y++)
          for (int x = 0; x < 32; x++)
            texels[l][y][x] = window_texel(l, x, y, style, edge_a, edge_b, edge_c);
      for (int n = 0; n < FILL_BEATS; n++) begin
        for (int half = 0; half < 2; half++) begin
          fill_quad(n, half, layer, qx, qy);
          for (int t = 0; t < 4; t++)
            beat[256 * half + 64 * t +: 64] = texels[layer][2 * qy + t / 2][2 * qx + t % 2];
        end
        fill_beats.push_back(beat);
      end
    endfunction
  endclass

  stimulus stim = new(rng);

  function automatic void push_decomp_tile(int style, int base, int shift);
    stim.decomp_tile(style, base, shift);
    while (stim.camera_beats.size() > 0)
      cam_queue.push_back(stim.camera_beats.pop_front());
    while (stim.old_beats.size() > 0)
      bg_queue.push_back(stim.old_beats.pop_front());
  endfunction

  function automatic void push_histogram_tile(int counts [16], int last_bin, int base, int shift);
    stim.histogram_tile(counts, last_bin, base, shift);
    while (stim.camera_beats.size() > 0)
      cam_queue.push_back(stim.camera_beats.pop_front());
    while (stim.old_beats.size() > 0)
      bg_queue.push_back(stim.old_beats.pop_front());
    cam_limit += TILE_PIXELS;
  endfunction

  function automatic void push_warp_tile(mesh_shape_t foreground, mesh_shape_t background, window_style_t style);
    stim.warp_tile(foreground, background, style);
    while (stim.mesh_beats.size() > 0)
      mesh_queue.push_back(stim.mesh_beats.pop_front());
    while (stim.fill_beats.size() > 0)
      fill_queue.push_back(stim.fill_beats.pop_front());
  endfunction

  function automatic mesh_shape_t random_shape(real scale, real angle, bit mirror, int place);
    return stim.random_shape(scale, angle, mirror, place);
  endfunction

  function automatic mesh_shape_t magnified_shape();
    return stim.magnified_shape();
  endfunction

  function automatic window_style_t default_window();
    return stim.default_window();
  endfunction

  function automatic void push_random_warp_tile();
    push_warp_tile(magnified_shape(), magnified_shape(), default_window());
  endfunction

  // Sequencing tasks
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic bit decomp_busy();
    return cam_queue.size() > 0 || decomp_tiles.size() > 0;
  endfunction

  function automatic bit warp_busy();
    return fill_queue.size() > 0 || mesh_queue.size() > 0 || warp_tiles.size() > 0;
  endfunction

  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((decomp_busy() || warp_busy()) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      report_error($sformatf("traffic did not drain: camera beats waiting %0d, layers tiles open %0d, fill beats waiting %0d, mesh beats waiting %0d, output tiles open %0d (pairs out %0d)",
                             cam_queue.size(), decomp_tiles.size(), fill_queue.size(), mesh_queue.size(), warp_tiles.size(), pix_moved));
  endtask

  task automatic check_idle_end();
    wait_cycles(40);
    if (bg_beats.size() != 0 || bg_queue.size() != 0)
      report_error($sformatf("%0d old background beats moved without a camera pixel, %0d not taken", bg_beats.size(), bg_queue.size()));
    if (decomp_tiles.size() != 0 || warp_tiles.size() != 0)
      report_error("tiles still open at the end of the run");
  endtask

  // Both resets from the start of simulation, at the minimum length
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MIN_NS + random_real(0.0, 3.0));
    rst_n = 1'b1;
    #(random_real(0.0, 2.0));
    reg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic configure(int k, int base, int shift, int age_limit, logic [29:0] fill_color);
    reg_write(ADDR_BLEND, 32'(k));
    reg_write(ADDR_DEPTH_RANGE, {12'd0, 4'(shift), 16'(base)});
    reg_write(ADDR_AGE_LIMIT, 32'(age_limit));
    reg_write(ADDR_FILL_COLOR, {2'b00, fill_color});
  endtask

  function automatic void set_gaps(int percent_high);
    cam_gap = random_range(0, percent_high);
    bg_gap = random_range(0, percent_high);
    fill_gap = random_range(0, percent_high);
    mesh_gap = random_range(0, percent_high);
  endfunction

  function automatic void full_rate();
    cam_gap = 0;
    bg_gap = 0;
    fill_gap = 0;
    mesh_gap = 0;
    layer_stall = 0;
    pix_stall = 0;
    layer_burst_chance = 0;
    pix_burst_chance = 0;
    junk_when_idle = 1'b0;
  endfunction

  function automatic void push_decomp_tiles(int count, int base, int shift);
    for (int t = 0; t < count; t++)
      push_decomp_tile(chance(40) ? 0 : random_range(3, 6), base, shift);
    cam_limit += count * TILE_PIXELS;
  endfunction

  function automatic void push_warp_tiles(int count);
    for (int t = 0; t < count; t++)
      push_random_warp_tile();
    fill_limit += count * FILL_BEATS;
  endfunction

  function automatic real mean_spacing(longint cycles [$], int skip);
    int n;
    n = cycles.size();
    if (n < skip + 2)
      return -1.0;
    return real'(cycles[n - 1] - cycles[skip]) / real'(n - 1 - skip);
  endfunction

  // Split edges that random tiles seldom reach. In the first four a few
  // pixels just past bin 7 form the far cluster, whose centroid sets the
  // second split. In the last three the second split is at bin 10 and the
  // tile ends on a pixel beyond it.
  function automatic int push_split_edge_tiles(int base, int shift);
    push_histogram_tile('{36, 0, 0, 0, 0, 3, 0, 211, 6, 0, 0, 0, 0, 0, 0, 0}, 0, base, shift);
    push_histogram_tile('{87, 0, 0, 0, 0, 0, 168, 0, 1, 0, 0, 0, 0, 0, 0, 0}, 6, base, shift);
    push_histogram_tile('{0, 0, 60, 0, 0, 0, 0, 191, 5, 0, 0, 0, 0, 0, 0, 0}, 7, base, shift);
    push_histogram_tile('{0, 0, 0, 0, 88, 0, 0, 164, 4, 0, 0, 0, 0, 0, 0, 0}, 8, base, shift);
    push_histogram_tile('{0, 0, 0, 0, 0, 0, 0, 255, 0, 0, 0, 0, 0, 0, 1, 0}, 14, base, shift);
    push_histogram_tile('{0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 255, 0, 0}, 13, base, shift);
    push_histogram_tile('{0, 0, 0, 0, 0, 25, 0, 230, 0, 0, 0, 0, 0, 0, 1, 0}, 14, base, shift);
    return 7;
  endfunction

  // Tests
  task automatic test_workload();
    real warp_spacing;
    real warp_limit;
    real decomp_spacing;
    power_on_reset();
    configure(2, 0, 12, 32, 30'(random32()));
    full_rate();
    check_layer_latency = 1'b1;
    push_decomp_tiles(18, 0, 12);
    push_warp_tiles(12);
    reg_write(ADDR_CTRL, 32'h3);
    drain(8000);
    warp_spacing = mean_spacing(warp_done_cycles, 1);
    decomp_spacing = mean_spacing(decomp_done_cycles, 1);
    $display("FIGURE tile_cycles %0.2f", warp_spacing);
    $display("FIGURE decomp_tile_cycles %0.2f", decomp_spacing);
    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", load_end_ns);
    // a pix_ready dip stretches the output tile period by the dip's share
    warp_limit = 384.0;
    if (pix_dip_period > 0)
      warp_limit = 384.0 * real'(pix_dip_period) / real'(pix_dip_period - 2);
    if (warp_spacing < 0.0 || warp_spacing > warp_limit)
      report_error($sformatf("output tiles every %0.2f cycles, above %0.1f", warp_spacing, warp_limit));
    if (decomp_spacing < 0.0 || decomp_spacing > 256.0)
      report_error($sformatf("layers tiles every %0.2f cycles, above 256", decomp_spacing));
    reg_expect(ADDR_DECOMP_TILES, 32'd18);
    reg_expect(ADDR_WARP_TILES, 32'd12);
    check_idle_end();
  endtask

  task automatic test_decomp();
    real spacing;
    int tiles;
    power_on_reset();
    configure(3, 1000, 11, 32, 30'(random32()));
    full_rate();
    check_layer_latency = 1'b1;
    push_decomp_tiles(28, 1000, 11);
    tiles = 28 + push_split_edge_tiles(1000, 11);
    reg_write(ADDR_CTRL, 32'h1);
    drain(10000);
    spacing = mean_spacing(decomp_done_cycles, 1);
    $display("FIGURE decomp_only_tile_cycles %0.2f", spacing);
    if (spacing < 0.0 || spacing > 256.0)
      report_error($sformatf("layers tiles every %0.2f cycles alone, above 256", spacing));
    reg_expect(ADDR_DECOMP_TILES, 32'(tiles));
    reg_expect(ADDR_WARP_TILES, 32'd0);
    check_idle_end();
  endtask

  task automatic test_idle();
    power_on_reset();
    configure(2, 0, 12, 32, 30'h2AB_CDEF);
    full_rate();
    reg_write(ADDR_CTRL, 32'h3);
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      if (layer_valid || pix_valid)
        report_error($sformatf("output valid while idle (layer %b, pix %b)", layer_valid, pix_valid));
    end
    reg_expect(ADDR_DECOMP_TILES, 32'd0);
    reg_expect(ADDR_WARP_TILES, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
  endtask

  // Camera tiles with configuration per tile; writes between tiles are exact,
  // writes at random times leave the tile either value
  task automatic decomp_thread(int tiles, int epoch);
    int k;
    int base;
    int shift;
    int mode;
    k = int'(history[ADDR_BLEND].latest());
    base = int'(history[ADDR_DEPTH_RANGE].latest() & 32'hFFFF);
    shift = int'(history[ADDR_DEPTH_RANGE].latest() >> 16);
    for (int t = 0; t < tiles && epoch == core_epoch; t++) begin
      mode = random_range(0, 3);
      if (mode == 1 || mode == 2) begin
        while (cam_moved < cam_limit && epoch == core_epoch)
          @(negedge clk);
        k = random_range(0, 7);
        shift = random_range(0, 15);
        base = chance(50) ? 0 : random_range(0, 40000);
        reg_write(ADDR_BLEND, 32'(k));
        reg_write(ADDR_DEPTH_RANGE, {12'd0, 4'(shift), 16'(base)});
      end
      if (epoch != core_epoch)
        return;
      push_decomp_tile(random_range(0, 6), base, shift);
      cam_limit += TILE_PIXELS;
      if (mode == 3) begin
        fork
          begin
            wait_cycles(random_range(0, 200));
            if (epoch == core_epoch)
              reg_write(ADDR_BLEND, 32'(random_range(0, 7)));
          end
        join_none
      end
      while (cam_queue.size() > TILE_PIXELS && epoch == core_epoch)
        @(negedge clk);
    end
  endtask

  task automatic warp_thread(int tiles, int epoch, bit edges);
    int mode;
    int index;
    mesh_shape_t foreground;
    mesh_shape_t background;
    window_style_t style;
    for (int t = 0; t < tiles && epoch == core_epoch; t++) begin
      mode = random_range(0, 3);
      index = fill_limit / FILL_BEATS;
      if (mode == 1 || mode == 2) begin
        while ((fill_moved < fill_limit || !tile_issued(index - 1)) && epoch == core_epoch)
          @(negedge clk);
        if (epoch != core_epoch)
          return;
        reg_write(ADDR_AGE_LIMIT, 32'(random_range(0, 255)));
        reg_write(ADDR_FILL_COLOR, random32());
      end
      if (epoch != core_epoch)
        return;
      foreground = magnified_shape();
      background = magnified_shape();
      if (edges && chance(25))
        foreground = random_shape(random_real(0.5, 1.9), random_real(0.0, 6.2832), chance(50), random_range(0, 4));
      if (edges && chance(25))
        background = random_shape(random_real(0.5, 1.9), random_real(0.0, 6.2832), chance(50), random_range(0, 4));
      style = default_window();
      push_warp_tile(foreground, background, style);
      fill_limit += FILL_BEATS;
      if (mode == 3) begin
        fork
          begin
            wait_cycles(random_range(0, 400));
            if (epoch == core_epoch)
              reg_write(ADDR_AGE_LIMIT, 32'(random_range(0, 255)));
          end
        join_none
      end
      while (fill_queue.size() > FILL_BEATS && epoch == core_epoch)
        @(negedge clk);
    end
  endtask

  bit traffic_done = 1'b0;

  task automatic reader_thread();
    logic [7:0] address;
    while (!traffic_done) begin
      case (random_range(0, 4))
        0: address = ADDR_STATUS;
        1: address = ADDR_DECOMP_TILES;
        2: address = ADDR_WARP_TILES;
        3: address = ADDR_AGE_LIMIT;
        default: address = ADDR_BLEND;
      endcase
      reg_check(address);
      if (chance(20))
        reg_write(ADDR_STATUS, 32'(random_range(0, 3)));
      wait_cycles(random_range(0, 300));
    end
  endtask

  task automatic test_stress();
    int epoch;
    power_on_reset();
    configure(random_range(0, 7), 0, 12, random_range(0, 255), 30'(random32()));
    set_gaps(60);
    layer_stall = random_range(0, 50);
    pix_stall = random_range(0, 50);
    layer_burst_chance = 1;
    pix_burst_chance = 1;
    junk_when_idle = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    epoch = core_epoch;
    traffic_done = 1'b0;
    fork
      begin
        fork
          decomp_thread(14, epoch);
          warp_thread(10, epoch, 1'b1);
        join
        traffic_done = 1'b1;
      end
      reader_thread();
    join
    drain(20000);
    reg_check(ADDR_DECOMP_TILES);
    reg_check(ADDR_WARP_TILES);
    reg_check(ADDR_STATUS);
    check_idle_end();
  endtask

  // One output tile on its own, with STATUS cleared before and read after
  task automatic isolated_warp_tile(mesh_shape_t foreground, mesh_shape_t background, window_style_t style);
    logic [31:0] value;
    warp_record record;
    reg_write(ADDR_STATUS, 32'h3);
    push_warp_tile(foreground, background, style);
    fill_limit += FILL_BEATS;
    drain(3000);
    record = warp_log[warp_log.size() - 1];
    reg_read_check(ADDR_STATUS, value);
    if (value != {30'd0, record.status})
      report_error($sformatf("STATUS after tile %0d read %h, expected %h", warp_log.size() - 1, value, record.status));
  endtask

  function automatic bit window_covered(bit report);
    bit covered;
    covered = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++)
          if (!(a == 2 && b == 2) && (parity_x_hits[p][a][b] == 0 || parity_y_hits[p][a][b] == 0)) begin
            covered = 1'b0;
            if (report)
              $display("  origin parity %0d offsets (%0d, %0d) reached %0d times in x, %0d in y", p, a, b,
                       parity_x_hits[p][a][b], parity_y_hits[p][a][b]);
          end
    return covered;
  endfunction

  task automatic test_window();
    mesh_shape_t point;
    window_style_t style;
    power_on_reset();
    configure(2, 0, 12, 40, 30'h15A_5A5A);
    full_rate();
    pix_stall = 20;
    reg_write(ADDR_CTRL, 32'h2);
    style = default_window();

    // footprints across each window edge, per layer
    for (int place = 1; place <= 4; place++) begin
      isolated_warp_tile(random_shape(random_real(0.4, 0.9), random_real(0.0, 0.5), 1'b0, place), magnified_shape(), style);
      isolated_warp_tile(magnified_shape(), random_shape(random_real(0.4, 0.9), random_real(3.0, 3.5), 1'b1, place), style);
    end

    // the last texel inside the window, and one sixty-fourth beyond it
    point.u = 0.0;
    point.v = 0.0;
    point.su = 0.0;
    point.sv = 0.0;
    point.tu = 0.0;
    point.tv = 0.0;
    point.jitter = 0;
    isolated_warp_tile(point, point, style);
    point.u = 1983.0 / 64.0;
    point.v = 1983.0 / 64.0;
    isolated_warp_tile(point, point, style);
    point.u = 1984.0 / 64.0;
    isolated_warp_tile(point, point, style);
    point.u = 0.0;
    point.v = -1.0 / 64.0;
    isolated_warp_tile(point, point, style);

    // minifying meshes in x, y and rotated
    isolated_warp_tile(random_shape(1.6, 0.0, 1'b0, 0), magnified_shape(), style);
    isolated_warp_tile(magnified_shape(), random_shape(1.8, 1.5708, 1'b0, 0), style);
    isolated_warp_tile(random_shape(2.4, 0.7, 1'b1, 0), random_shape(1.3, 4.0, 1'b0, 0), style);
    isolated_warp_tile(random_shape(1.8, 4.7124, 1'b0, 0), random_shape(1.8, 1.5708, 1'b1, 0), style);
    isolated_warp_tile(random_shape(1.8, 3.1416, 1'b1, 0), random_shape(1.7, 4.5, 1'b0, 0), style);

    // origins of every parity with every offset, until each is reached
    for (int n = 0; n < 12 && !window_covered(1'b0); n++)
      isolated_warp_tile(random_shape(random_real(0.6, 1.9), random_real(0.0, 6.2832), chance(50), 0),
                         random_shape(random_real(0.6, 1.9), random_real(0.0, 6.2832), chance(50), 0), style);
    if (!window_covered(1'b1))
      report_error("the window run did not reach every origin parity and offset");
    check_idle_end();
  endtask

  task automatic extreme_decomp_tile(int k, int base, int shift, int style);
    reg_write(ADDR_BLEND, 32'(k));
    reg_write(ADDR_DEPTH_RANGE, {12'd0, 4'(shift), 16'(base)});
    push_decomp_tile(style, base, shift);
    cam_limit += TILE_PIXELS;
    while (cam_moved < cam_limit)
      @(negedge clk);
  endtask

  task automatic extreme_warp_tile(int age_limit, window_style_t style, mesh_shape_t foreground, mesh_shape_t background);
    int index;
    index = fill_limit / FILL_BEATS;
    while (fill_moved < fill_limit || !tile_issued(index - 1))
      @(negedge clk);
    reg_write(ADDR_AGE_LIMIT, 32'(age_limit));
    reg_write(ADDR_FILL_COLOR, random32());
    push_warp_tile(foreground, background, style);
    fill_limit += FILL_BEATS;
  endtask

  task automatic test_extremes();
    window_style_t style;
    mesh_shape_t flat;
    power_on_reset();
    configure(2, 0, 12, 32, 30'h3FF_FFFF);
    full_rate();
    layer_stall = 10;
    pix_stall = 10;
    reg_write(ADDR_CTRL, 32'h3);
    fork
      begin
        extreme_decomp_tile(0, 0, 12, 0);
        extreme_decomp_tile(7, 0, 12, 0);
        extreme_decomp_tile(7, 0, 12, 3);
        extreme_decomp_tile(0, 0, 0, 1);
        extreme_decomp_tile(5, 65535, 15, 1);
        extreme_decomp_tile(1, 0, 15, 3);
        extreme_decomp_tile(4, 300, 4, 2);
        extreme_decomp_tile(3, 0, 12, 4);
        extreme_decomp_tile(6, 20000, 8, 4);
        extreme_decomp_tile(2, 65535, 0, 3);
        extreme_decomp_tile(3, 0, 11, 6);
        extreme_decomp_tile(2, 500, 10, 5);
        extreme_decomp_tile(5, 0, 12, 5);
        extreme_decomp_tile(1, 0, 12, 6);
      end
      begin
        style = default_window();
        style.present_share = -1;
        style.age_low = 0;
        style.age_high = 1;
        extreme_warp_tile(0, style, magnified_shape(), magnified_shape());
        style.age_low = 250;
        style.age_high = 255;
        extreme_warp_tile(255, style, magnified_shape(), magnified_shape());
        extreme_warp_tile(254, style, magnified_shape(), magnified_shape());
        style.present_share = -1;
        style.age_low = 28;
        style.age_high = 36;
        extreme_warp_tile(32, style, random_shape(0.9, 0.3, 1'b0, 0), magnified_shape());
        extreme_warp_tile(32, style, random_shape(0.5, 2.0, 1'b1, 0), magnified_shape());
        style.depth_mode = 1;
        style.present_share = 60;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());
        style.depth_mode = 2;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());

        // Both layers at one depth make every composite a tie, so a depth
        // filtered one too far in either lane changes the pixel. Bits 4 to 2
        // of the two levels (100 and 101) give the first adder row of each
        // depth multiplier mixed inputs.
        style.depth_mode = 3;
        style.present_share = 100;
        style.depth_level = 16'h1010;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());
        style.depth_level = 16'h1014;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());
        style.depth_mode = 0;
        style.present_share = 0;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());
        style.present_share = 100;
        extreme_warp_tile(32, style, magnified_shape(), magnified_shape());
        flat.u = 31.5;
        flat.v = -2.0;
        flat.su = 0.0;
        flat.sv = 0.0;
        flat.tu = 0.0;
        flat.tv = 0.0;
        flat.jitter = 0;
        style.present_share = 50;
        extreme_warp_tile(32, style, flat, random_shape(0.95, 0.0, 1'b0, 2));
      end
    join
    drain(6000);
    check_idle_end();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] address;
    logic [31:0] pattern;
    int cam_before;
    int fill_before;
    mesh_shape_t shape;
    window_style_t style;
    power_on_reset();

    // reset values and unmapped addresses
    for (int a = 0; a < 16; a++)
      reg_expect(8'(a), register_reset_value(8'(a)));
    reg_expect(8'h40, 32'h0);
    reg_expect(8'h80, 32'h0);
    reg_expect(8'hFF, 32'h0);

    // read and write of every field
    for (int a = 1; a < 6; a++) begin
      address = 8'(a);
      for (int p = 0; p < 4; p++) begin
        pattern = (p == 0) ? 32'hFFFF_FFFF : (p == 1) ? 32'h0 : (p == 2) ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A;
        reg_write(address, pattern);
        reg_expect(address, pattern & register_write_mask(address));
      end
    end

    // writes to read-only and unmapped addresses have no effect
    configure(5, 777, 3, 99, 30'h0ABC_DEF0);
    for (int n = 0; n < 7; n++) begin
      address = (n == 0) ? ADDR_ID : (n == 1) ? ADDR_DECOMP_TILES : (n == 2) ? ADDR_WARP_TILES : (n == 3) ? 8'h09 : (n == 4) ? 8'h0F : (n == 5) ? 8'h40 : 8'hFF;
      reg_write(address, 32'hFFFF_FFFF);
    end
    for (int a = 0; a < 10; a++)
      reg_check(8'(a));
    reg_expect(ADDR_STATUS, 32'h0);

    // STATUS is sticky and cleared per bit by writing 1
    full_rate();
    reg_write(ADDR_CTRL, 32'h3);
    style = default_window();
    shape = random_shape(0.8, 0.2, 1'b0, 1);
    push_warp_tile(shape, magnified_shape(), style);
    fill_limit += FILL_BEATS;
    drain(3000);
    reg_expect(ADDR_STATUS, 32'h1);
    push_warp_tile(magnified_shape(), random_shape(1.7, 0.0, 1'b0, 0), style);
    fill_limit += FILL_BEATS;
    drain(3000);
    reg_expect(ADDR_STATUS, {30'd0, 1'b1, warp_log[1].status[0] | 1'b1});
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h3);
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h2);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFC);
    reg_expect(ADDR_STATUS, 32'h2);
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h0);

    // counters
    push_decomp_tiles(2, 777, 3);
    push_warp_tiles(1);
    drain(3000);
    reg_expect(ADDR_DECOMP_TILES, 32'd2);
    reg_expect(ADDR_WARP_TILES, 32'd3);

    // writes that meet tile starts take either value, for the whole tile
    fork
      begin
        for (int t = 0; t < 4; t++) begin
          push_decomp_tile(0, 0, 12);
          cam_limit += TILE_PIXELS;
        end
        for (int w = 0; w < 6; w++) begin
          wait_cycles(random_range(20, 200));
          reg_write(ADDR_BLEND, 32'(random_range(0, 7)));
          reg_write(ADDR_DEPTH_RANGE, {12'd0, 4'(random_range(10, 13)), 16'(random_range(0, 3000))});
        end
      end
      begin
        push_warp_tiles(3);
        for (int w = 0; w < 6; w++) begin
          wait_cycles(random_range(20, 200));
          reg_write(ADDR_AGE_LIMIT, 32'(random_range(0, 80)));
          reg_write(ADDR_FILL_COLOR, random32());
        end
      end
    join
    drain(4000);

    // clearing an enable stops the pass after the tile in progress
    cam_before = cam_moved;
    fill_before = fill_moved;
    push_decomp_tile(0, 0, 12);
    push_decomp_tile(0, 0, 12);
    cam_limit += 2 * TILE_PIXELS;
    push_warp_tiles(2);
    while (cam_moved < cam_before + 40 || fill_moved < fill_before + 40)
      @(negedge clk);
    cam_gap = 100;
    fill_gap = 100;
    reg_write(ADDR_CTRL, 32'h0);
    cam_gap = 0;
    fill_gap = 0;
    wait_cycles(1500);
    if (cam_moved != cam_before + TILE_PIXELS || fill_moved != fill_before + FILL_BEATS)
      report_error($sformatf("after an enable was cleared mid-tile, %0d camera and %0d fill beats moved, expected one tile of each",
                             cam_moved - cam_before, fill_moved - fill_before));
    if (cam_queue.size() != TILE_PIXELS || fill_queue.size() != FILL_BEATS)
      report_error($sformatf("a new tile started after its enable was cleared (camera beats waiting %0d, fill beats waiting %0d)",
                             cam_queue.size(), fill_queue.size()));
    reg_write(ADDR_CTRL, 32'h3);
    drain(4000);
    for (int a = 0; a < 10; a++)
      reg_check(8'(a));

    // both counters past their low byte, read while they step
    configure(2, 0, 12, 32, 30'(random32()));
    full_rate();
    fork
      background_traffic(core_epoch, 256, 256, 0, 12);
    join_none
    poll_counters(pix_moved + 256 * TILE_PAIRS, 110000);
    drain(4000);
    if (decomp_base < 257 || warp_base < 257)
      report_error($sformatf("only %0d layers and %0d output tiles left, too few to carry the counters", decomp_base, warp_base));
    reg_expect(ADDR_DECOMP_TILES, 32'(decomp_base));
    reg_expect(ADDR_WARP_TILES, 32'(warp_base));
    check_idle_end();
  endtask

  // Background traffic for the reset runs, until the core epoch changes
  task automatic background_traffic(int epoch, int decomp_tiles_wanted, int warp_tiles_wanted, int base, int shift);
    int decomp_pushed;
    int warp_pushed;
    decomp_pushed = 0;
    warp_pushed = 0;
    while (epoch == core_epoch && (decomp_pushed < decomp_tiles_wanted || warp_pushed < warp_tiles_wanted)) begin
      if (decomp_pushed < decomp_tiles_wanted && cam_queue.size() < TILE_PIXELS) begin
        push_decomp_tile(random_range(0, 6), base, shift);
        cam_limit += TILE_PIXELS;
        decomp_pushed++;
      end
      if (warp_pushed < warp_tiles_wanted && fill_queue.size() < FILL_BEATS) begin
        push_random_warp_tile();
        fill_limit += FILL_BEATS;
        warp_pushed++;
      end
      @(negedge clk);
    end
  endtask

  task automatic start_traffic(int decomp_count, int warp_count);
    int epoch;
    epoch = core_epoch;
    configure(random_range(0, 7), 0, 12, 255, 30'(random32()));
    reg_write(ADDR_CTRL, 32'h3);
    fork
      background_traffic(epoch, decomp_count, warp_count, 0, 12);
    join_none
  endtask

  // A reset of rst_n alone, starting anywhere within a clk cycle
  // Resets land anywhere in a cycle but never on an edge, where a
  // zero-delay simulation would order them arbitrarily
  task automatic off_edges();
    while ($realtime - last_clk_edge < 0.005 || last_clk_edge + period_ns - $realtime < 0.005
           || $realtime - last_reg_edge < 0.005 || last_reg_edge + REG_PERIOD_NS - $realtime < 0.005)
      #0.007;
  endtask

  task automatic core_reset_pulse(realtime length);
    @(posedge clk);
    #(random_real(0.0, period_ns));
    off_edges();
    rst_n = 1'b0;
    #(length);
    off_edges();
    rst_n = 1'b1;
  endtask

  task automatic wait_reg_cycles_after_request(int count);
    wait (reg_req === 1'b1);
    repeat (count)
      @(posedge reg_clk);
    #(random_real(0.0, REG_PERIOD_NS));
  endtask

  // Counter reads against the model while traffic runs, for a number of
  // cycles or until a number of pairs has left
  task automatic poll_counters(int pairs, int count);
    longint end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle && (pairs == 0 || pix_moved < pairs))
      reg_check(chance(75) ? ADDR_WARP_TILES : ADDR_DECOMP_TILES);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] written;
    realtime start;
    realtime finish;
    bit aborted;
    bit reset_seen;
    int scenario;
    int position;
    int waited;
    int held;
    int fill_waits_reached;
    fill_waits_reached = 0;
    power_on_reset();
    set_gaps(30);
    layer_stall = 20;
    pix_stall = 20;
    for (int n = 0; n < 20; n++) begin
      start_traffic(3, (n % 5 == 4) ? 4 : 2);
      reg_write(ADDR_AGE_LIMIT, 32'd77);

      // the first output tile after a reset leaves slowly under counter reads
      pix_stall = 80;
      poll_counters(TILE_PAIRS, 1500);
      pix_stall = 20;
      poll_counters(0, random_range(0, 400));
      scenario = n % 5;
      position = 2 * (n / 5) + scenario - 1;
      case (scenario)
        // mid-traffic, then an access in the first reg_clk cycle after the reset ends
        0: begin
          core_reset_pulse(RESET_MIN_NS);
          reg_expect(ADDR_CTRL, 32'h0);
          reg_expect(ADDR_AGE_LIMIT, 32'd32);
        end
        // during a write: lost, never replayed
        1: begin
          written = random32() | 32'h1;
          fork
            reg_access(1'b1, ADDR_FILL_COLOR, written, value, start, finish, aborted, reset_seen);
            begin
              wait_reg_cycles_after_request(position);
              core_reset_pulse(RESET_MIN_NS);
            end
          join
          reg_expect(ADDR_FILL_COLOR, 32'h0);
          wait_cycles(200);
          reg_expect(ADDR_FILL_COLOR, 32'h0);
        end
        // during a read: the value read before the reset, or 0
        2: begin
          fork
            reg_access(1'b0, ADDR_AGE_LIMIT, 32'h0, value, start, finish, aborted, reset_seen);
            begin
              wait_reg_cycles_after_request(position);
              core_reset_pulse(RESET_MIN_NS + random_real(0.0, 20.0));
            end
          join
          if (value != 32'd77 && value != 32'd0)
            report_error($sformatf("read across a core reset returned %0d, expected 77 or 0", value));
          reg_expect(ADDR_AGE_LIMIT, 32'd32);
        end
        // an access that starts while the core is in reset waits for its end;
        // it starts once the register port has had three cycles to learn of the reset
        3: begin
          fork
            core_reset_pulse(RESET_MIN_NS + random_real(5.0, 40.0));
            begin
              #(3.0 * REG_PERIOD_NS + period_ns);
              reg_expect(ADDR_BLEND, 32'd2);
            end
          join
        end
        // while a next fill's first beat waits in the block for the last read:
        // pix_ready falls after a tile's pair 117, so with the ten output slots
        // full the tile's last read is next to issue and cannot
        default: begin
          pix_stall = 0;
          pix_stall_after = (pix_moved / TILE_PAIRS + ((pix_moved % TILE_PAIRS > 100) ? 1 : 0)) * TILE_PAIRS + 117;
          pix_stall_length = 100;
          pix_stall_end_pair = 0;
          waited = 0;
          held = 0;
          while (held < 3 && waited < 3000) begin
            @(negedge clk);
            waited++;
            held = (fill_moved % FILL_BEATS == 1 && !fill_ready) ? held + 1 : 0;
          end
          if (held >= 3)
            fill_waits_reached++;
          #(random_real(0.0, 10.0));
          core_reset_pulse(RESET_MIN_NS);
          pix_stall_after = -1;
          pix_stall = 20;
        end
      endcase
      if (cam_moved != 0 || fill_moved != 0 || layer_moved != 0 || pix_moved != 0)
        report_error("beats counted for the new epoch before traffic restarted");
    end
    $display("resets with a fill beat waiting for the last read: %0d of 4", fill_waits_reached);
    start_traffic(2, 2);
    wait_cycles(200);
    drain(6000);
    reg_check(ADDR_DECOMP_TILES);
    reg_check(ADDR_WARP_TILES);
    check_idle_end();
  endtask

  // A reset of reg_rst_n alone; a host reset with it drops reg_req, one that
  // is not keeps its request up through the reset
  task automatic reg_reset_pulse(realtime length, bit keep_request);
    off_edges();
    reg_rst_n = 1'b0;
    reg_side_resets++;
    if (!keep_request) begin
      reg_req = 1'b0;
      reg_host_resets++;
    end
    #(length);
    off_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] fresh;
    realtime start;
    realtime finish;
    bit aborted;
    bit reset_seen;
    bit write;
    bit keep;
    bit uncertain;
    power_on_reset();
    set_gaps(20);
    layer_stall = 20;
    pix_stall = 20;
    start_traffic(8, 6);
    previous = 32'h1234_5678 & register_write_mask(ADDR_FILL_COLOR);
    reg_write(ADDR_FILL_COLOR, previous);
    // write or read, with the request dropped by a host reset or kept up,
    // and the reset in each reg_clk cycle of the round trip
    for (int n = 0; n < 36; n++) begin
      write = n % 2 == 0;
      keep = n % 4 >= 2;
      written = random32() & register_write_mask(ADDR_FILL_COLOR);
      fork
        if (write)
          reg_access(1'b1, ADDR_FILL_COLOR, written, value, start, finish, aborted, reset_seen);
        else
          reg_access(1'b0, ADDR_ID, 32'h0, value, start, finish, aborted, reset_seen);
        begin
          wait_reg_cycles_after_request(n / 4);
          reg_reset_pulse(RESET_MIN_NS + ((n % 3 == 0) ? 0.0 : random_real(0.0, 7.0)), keep);
        end
      join
      uncertain = aborted || last_access_reg_reset;
      if (!write && !aborted && value != ID_VALUE && !(last_access_reg_reset && value == 0))
        report_error($sformatf("ID read across a register-side reset returned %h", value));
      if (write && !uncertain)
        previous = written;

      // the first access after the reset
      reg_access(1'b0, ADDR_FILL_COLOR, 32'h0, value, start, finish, aborted, reset_seen);
      if (value != previous && !(write && uncertain && value == written))
        report_error($sformatf("FILL_COLOR after a register-side reset read %h, expected %h%s", value, previous,
                               (write && uncertain) ? $sformatf(" or %h", written) : ""));
      fresh = random32() & register_write_mask(ADDR_FILL_COLOR);
      reg_write(ADDR_FILL_COLOR, fresh);
      reg_expect(ADDR_FILL_COLOR, fresh);
      previous = fresh;
      reg_expect(ADDR_ID, ID_VALUE);
    end
    wait_cycles(500);
    reg_expect(ADDR_FILL_COLOR, previous);
    drain(8000);
    reg_check(ADDR_DECOMP_TILES);
    reg_check(ADDR_WARP_TILES);
    check_idle_end();

    // scan mode: rst_n reaches the port gates directly, not through the
    // synchronizer. The pulse stays between two edges, so no flop is reset.
    scan_mode = 1'b1;
    wait_cycles(3);
    off_edges();
    if (mesh_ready !== 1'b1)
      report_error("mesh_ready is not 1 in scan mode with rst_n high");
    rst_n = 1'b0;
    #0.002;
    if (mesh_ready !== 1'b0)
      report_error("in scan mode rst_n does not reset the core directly");
    rst_n = 1'b1;
    #0.002;
    if (mesh_ready !== 1'b1)
      report_error("in scan mode the core reset does not follow rst_n");
    wait_cycles(3);
    scan_mode = 1'b0;
    wait_cycles(3);

    // Scan mode, core reset mid-traffic. The synchronizer has settled again
    // before scan_mode falls, so only the direct path can have cleared the core.
    start_traffic(3, 2);
    wait_cycles(random_range(300, 700));
    scan_mode = 1'b1;
    wait_cycles(2);
    core_reset_pulse(RESET_MIN_NS);
    wait_cycles(4);
    scan_mode = 1'b0;
    for (int a = 0; a < 9; a++)
      reg_expect(8'(a), register_reset_value(8'(a)));
    start_traffic(2, 2);
    wait_cycles(100);
    drain(6000);
    reg_expect(ADDR_DECOMP_TILES, 32'd2);
    reg_expect(ADDR_WARP_TILES, 32'd2);
    check_idle_end();

    // Scan mode, register-side reset. A write raised and dropped inside the
    // reset is ignored, and the host side settles before scan_mode falls.
    previous = random32() & register_write_mask(ADDR_FILL_COLOR);
    reg_write(ADDR_FILL_COLOR, previous);
    written = ~previous & register_write_mask(ADDR_FILL_COLOR);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    scan_mode = 1'b1;
    @(negedge reg_clk);
    off_edges();
    reg_rst_n = 1'b0;
    reg_side_resets++;
    repeat (3)
      @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= ADDR_FILL_COLOR;
    reg_wdata <= written;
    repeat (2)
      @(negedge reg_clk);
    reg_req <= 1'b0;
    repeat (3)
      @(negedge reg_clk);
    off_edges();
    reg_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_clk);
    scan_mode = 1'b0;
    reg_busy = 1'b0;
    wait_cycles(200);
    reg_expect(ADDR_FILL_COLOR, previous);
    reg_expect(ADDR_ID, ID_VALUE);

    reg_reset_during_request();
  endtask

  // A register-side reset in the first three reg_clk cycles of an access, with
  // a host that is reset with the port. The host lowers reg_req and drives its
  // own reset values on the other fields, at the fall when its flops reset
  // asynchronously, or just after its next edge when they reset synchronously.
  // The access must be performed as requested or not at all.
  localparam logic [31:0] SWEEP_BLEND = 32'd2;
  localparam logic [31:0] SWEEP_FILL_BEFORE = 32'h222;
  localparam logic [31:0] SWEEP_FILL_WRITTEN = 32'h111;
  localparam logic [31:0] HOST_RESET_WDATA = 32'd5;
  localparam int SWEEP_STEPS = 30;

  task automatic reg_reset_during_request();
    logic [31:0] earlier [9];
    logic [31:0] value;
    realtime start;
    realtime finish;
    bit aborted;
    bit reset_seen;
    bit write;
    bit synchronous;
    string access;
    string host_kind;
    int performed;
    reg_write(ADDR_BLEND, SWEEP_BLEND);
    reg_write(ADDR_FILL_COLOR, SWEEP_FILL_BEFORE);
    for (int a = 0; a < 9; a++) begin
      reg_access(1'b0, 8'(a), 32'h0, value, start, finish, aborted, reset_seen);
      earlier[a] = value;
    end
    performed = 0;

    // the fall moves in 1 ns steps from 0.5 ns after the request
    for (int n = 0; n < 4 * SWEEP_STEPS; n++) begin
      write = n % 2 == 0;
      synchronous = n % 4 >= 2;
      access = write ? "write" : "read";
      host_kind = synchronous ? "synchronously reset" : "asynchronously reset";
      while (reg_busy)
        @(negedge reg_clk);
      reg_busy = 1'b1;
      @(posedge reg_clk);
      #0.25;
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = write ? ADDR_FILL_COLOR : ADDR_ID;
      reg_wdata = write ? SWEEP_FILL_WRITTEN : random32();
      #(0.5 + real'(n / 4));
      off_edges();
      reg_rst_n = 1'b0;
      reg_side_resets++;
      if (synchronous) begin
        @(posedge reg_clk);
        #0.25;
      end
      reg_req = 1'b0;
      reg_we = 1'b1;
      reg_addr = ADDR_BLEND;
      reg_wdata = HOST_RESET_WDATA;
      #(RESET_MIN_NS);
      off_edges();
      reg_rst_n = 1'b1;
      repeat (4)
        @(negedge reg_clk);
      reg_busy = 1'b0;

      // every register, against its value before the access
      for (int a = 0; a < 9; a++) begin
        reg_access(1'b0, 8'(a), 32'h0, value, start, finish, aborted, reset_seen);
        if (8'(a) == ADDR_FILL_COLOR && write && value == SWEEP_FILL_WRITTEN) begin
          performed++;
          reg_write(ADDR_FILL_COLOR, SWEEP_FILL_BEFORE);
        end else if (value != earlier[a]) begin
          report_error($sformatf("register %h read %h after a register-side reset %0d.5 ns into a %s with a %s host, expected %h",
                                 a, value, n / 4, access, host_kind, earlier[a]));
          if (register_write_mask(8'(a)) != 0)
            reg_write(8'(a), earlier[a]);
        end
      end
    end
    $display("writes performed across a register-side reset in their first three cycles: %0d of %0d",
             performed, 2 * SWEEP_STEPS);
  endtask

  task automatic both_reset_pulse(realtime length);
    off_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_host_resets++;
    reg_side_resets++;
    #(length);
    off_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] written;
    realtime start;
    realtime finish;
    bit aborted;
    bit reset_seen;

    // random start: no reset yet, random inputs on every port
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    random_drive = 1'b1;
    reg_random_drive = 1'b1;
    #(random_real(60.0, 160.0));
    random_drive = 1'b0;
    reg_random_drive = 1'b0;
    both_reset_pulse(RESET_MIN_NS);
    written = random32() & register_write_mask(ADDR_FILL_COLOR);
    reg_write(ADDR_FILL_COLOR, written);
    reg_expect(ADDR_FILL_COLOR, written);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_DECOMP_TILES, 32'h0);
    reg_expect(ADDR_WARP_TILES, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    set_gaps(20);
    layer_stall = 20;
    pix_stall = 20;
    start_traffic(2, 2);
    wait_cycles(100);
    drain(4000);
    reg_expect(ADDR_DECOMP_TILES, 32'd2);
    reg_expect(ADDR_WARP_TILES, 32'd2);

    // both resets in each cycle of a register transfer
    for (int n = 0; n < 12; n++) begin
      start_traffic(3, 2);
      wait_cycles(random_range(100, 600));
      written = random32() & register_write_mask(ADDR_FILL_COLOR);
      fork
        if (n % 2 == 0)
          reg_access(1'b1, ADDR_FILL_COLOR, written, value, start, finish, aborted, reset_seen);
        else
          reg_access(1'b0, ADDR_ID, 32'h0, value, start, finish, aborted, reset_seen);
        begin
          wait_reg_cycles_after_request(n);
          both_reset_pulse(RESET_MIN_NS);
        end
      join
      reg_expect(ADDR_FILL_COLOR, 32'h0);
      reg_write(ADDR_FILL_COLOR, written);
      reg_expect(ADDR_FILL_COLOR, written);
      reg_expect(ADDR_AGE_LIMIT, 32'd32);
    end
    start_traffic(2, 2);
    wait_cycles(100);
    drain(6000);
    reg_check(ADDR_DECOMP_TILES);
    reg_check(ADDR_WARP_TILES);
    check_idle_end();
  endtask

  task automatic test_handoff();
    mesh_shape_t turned;
    mesh_shape_t corner;
    window_style_t style;
    int gap [5];
    int fill_to_pair [6];
    warp_record record;
    power_on_reset();
    configure(2, 0, 12, 32, 30'h0F0_F0F0);
    full_rate();
    style = default_window();
    style.present_share = 100;
    reg_write(ADDR_CTRL, 32'h2);

    // tiles 0 to 2 plain; the last pair of tile 3 reads the first quads that
    // tile 4 fills; the first pair of tile 4 reads the quads of its last beats
    push_warp_tiles(3);
    turned.u = 13.9;
    turned.v = 13.9;
    turned.su = -0.9;
    turned.sv = 0.0;
    turned.tu = 0.0;
    turned.tv = -0.9;
    turned.jitter = 0;
    push_warp_tile(turned, magnified_shape(), style);
    corner.u = 29.2;
    corner.v = 29.3;
    corner.su = -0.6;
    corner.sv = 0.0;
    corner.tu = 0.0;
    corner.tv = -0.6;
    corner.jitter = 0;
    push_warp_tile(corner, corner, style);
    push_warp_tiles(1);
    fill_limit += 2 * FILL_BEATS;

    // a long stall early in tile 2; fill pausing on the last beats of tile 4
    pix_stall_after = 2 * TILE_PAIRS + 6;
    pix_stall_length = 90;
    pix_stall_end_pair = 3 * TILE_PAIRS;
    fill_late_tile = 4;
    fill_late_from = 246;
    fill_late_gap = 70;
    drain(6000);

    for (int t = 0; t < 6; t++) begin
      record = warp_log[t];
      fill_to_pair[t] = int'(record.first_pair_cycle - record.fill_last_cycle);
      if (t != 2 && record.last_pair_cycle - record.first_pair_cycle != TILE_PAIRS - 1)
        report_error($sformatf("tile %0d: pairs did not leave one a cycle (%0d cycles for %0d pairs)", t,
                               record.last_pair_cycle - record.first_pair_cycle + 1, TILE_PAIRS));
      if (t < 5)
        gap[t] = int'(record.last_pair_cycle - warp_log[t + 1].fill_first_cycle);
    end
    if (warp_log[2].last_pair_cycle - warp_log[2].first_pair_cycle < TILE_PAIRS - 1 + pix_stall_length / 2)
      report_error("the pix_ready stall did not hold up tile 2");
    $display("FIGURE fill_to_pair_cycles %0d", fill_to_pair[0]);
    $display("FIGURE next_fill_to_pair_cycles %0d", gap[1]);
    $display("FIGURE stalled_next_fill_to_pair_cycles %0d", gap[2]);

    // The last fill beat moves at A, the first read is at A+3 and its pair
    // moves at A+3+7+1. The next fill's first beat moves one cycle before the
    // last read L, whose pair moves at L+7+1 unstalled and by L+9+1 after a stall.
    for (int t = 0; t < 6; t++)
      if (fill_to_pair[t] != 3 + PIPELINE_CYCLES + 1)
        report_error($sformatf("tile %0d: first pair moved %0d cycles after the last fill beat, expected %0d",
                               t, fill_to_pair[t], 3 + PIPELINE_CYCLES + 1));
    for (int t = 0; t < 5; t++)
      if (t != 2 && gap[t] != PIPELINE_CYCLES + 2)
        report_error($sformatf("tile %0d: last pair moved %0d cycles after the next fill's first beat, expected %0d",
                               t, gap[t], PIPELINE_CYCLES + 2));
    if (gap[2] < PIPELINE_CYCLES + 2 || gap[2] > LATENCY_LIMIT + 2)
      report_error($sformatf("after a long stall the last pair moved %0d cycles after the next fill's first beat, beyond the latency limit (at most %0d)",
                             gap[2], LATENCY_LIMIT + 2));
    check_idle_end();
  endtask

  // Main sequence and watchdog
  realtime watchdog_ns = 20000.0;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_dip=%d", pix_dip_period));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    rng.seed(seed);
    $display("test %s seed %0d clk period %0.3f ns", test, seed, period_ns);
    if (self_check() != 0)
      report_error("reference model fails its own worked examples");
    case (test)
      "workload": test_workload();
      "decomp": test_decomp();
      "idle": test_idle();
      "stress": test_stress();
      "window": test_window();
      "extremes": test_extremes();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "handoff": test_handoff();
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  initial begin
    #1;
    case (test)
      "workload", "decomp", "handoff": watchdog_ns = 12000.0;
      "idle": watchdog_ns = 6000.0;
      "registers", "reset_reg": watchdog_ns = 150000.0;
      default: watchdog_ns = 80000.0;
    endcase
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    finish_bench();
  end

endmodule
