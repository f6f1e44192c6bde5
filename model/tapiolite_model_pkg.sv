// Bit-exact reference functions for the decomposition and warp passes
package tapiolite_model_pkg;

  typedef logic [63:0] texel_t;
  typedef logic [15:0][8:0] histogram_t;

  localparam int TILE_PIXELS = 256;
  localparam int TILE_PAIRS = 128;
  localparam int FILL_BEATS = 256;
  localparam int MESH_BEATS = 5;
  localparam int WINDOW_TEXELS = 32;
  localparam int COORD_MAX = 1983;
  localparam int ORIGIN_MAX = 28;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BLEND = 8'h02;
  localparam logic [7:0] ADDR_DEPTH_RANGE = 8'h03;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_FILL_COLOR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_DECOMP_TILES = 8'h07;
  localparam logic [7:0] ADDR_WARP_TILES = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h544C_5201;

  function automatic logic [31:0] register_reset_value(logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_BLEND: return 32'd2;
      ADDR_DEPTH_RANGE: return 32'h000C_0000;
      ADDR_AGE_LIMIT: return 32'd32;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_write_mask(logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h0000_0003;
      ADDR_BLEND: return 32'h0000_0007;
      ADDR_DEPTH_RANGE: return 32'h000F_FFFF;
      ADDR_AGE_LIMIT: return 32'h0000_00FF;
      ADDR_FILL_COLOR: return 32'h3FFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  // Texel fields
  function automatic int texel_red(texel_t t);
    return int'(t[9:0]);
  endfunction

  function automatic int texel_green(texel_t t);
    return int'(t[19:10]);
  endfunction

  function automatic int texel_blue(texel_t t);
    return int'(t[29:20]);
  endfunction

  function automatic int texel_depth(texel_t t);
    return int'(t[45:30]);
  endfunction

  function automatic int texel_age(texel_t t);
    return int'(t[53:46]);
  endfunction

  function automatic bit texel_present(texel_t t);
    return t[54];
  endfunction

  function automatic texel_t make_texel(int red, int green, int blue, int depth, int age, bit present);
    texel_t t;
    t = '0;
    t[9:0] = red[9:0];
    t[19:10] = green[9:0];
    t[29:20] = blue[9:0];
    t[45:30] = depth[15:0];
    t[53:46] = age[7:0];
    t[54] = present;
    return t;
  endfunction

  // Histogram bin
  function automatic int depth_bin(int depth, int base, int shift);
    int bin;
    if (depth < base)
      return 0;
    bin = (depth - base) >> shift;
    return (bin > 15) ? 15 : bin;
  endfunction

  // Two-means split, as the set of near bins
  function automatic logic [15:0] near_bins(histogram_t counts);
    int c0;
    int c1;
    int split;
    int n_near;
    int n_far;
    int s_near;
    int s_far;
    logic [15:0] near;
    c0 = 0;
    c1 = 240;
    for (int step = 0; step < 2; step++) begin
      split = c0 + c1;
      n_near = 0;
      n_far = 0;
      s_near = 0;
      s_far = 0;
      for (int b = 0; b < 16; b++) begin
        if (32 * b <= split) begin
          n_near += int'(counts[b]);
          s_near += 16 * b * int'(counts[b]);
        end else begin
          n_far += int'(counts[b]);
          s_far += 16 * b * int'(counts[b]);
        end
      end
      if (n_near != 0)
        c0 = (s_near + (n_near >> 1)) / n_near;
      if (n_far != 0)
        c1 = (s_far + (n_far >> 1)) / n_far;
    end
    for (int b = 0; b < 16; b++)
      near[b] = (32 * b <= c0 + c1);
    return near;
  endfunction

  // Blend with rounding half up
  function automatic int blend_value(int old_value, int new_value, int k);
    int half;
    half = (k > 0) ? (1 << (k - 1)) : 0;
    return old_value + ((new_value - old_value + half) >>> k);
  endfunction

  // One layers beat: foreground texel in 63:0, background texel in 127:64
  function automatic logic [127:0] classify(texel_t camera, texel_t old, bit near, int k);
    texel_t foreground;
    texel_t background;
    int age;
    if (near) begin
      age = texel_age(old) + 1;
      foreground = make_texel(texel_red(camera), texel_green(camera), texel_blue(camera), texel_depth(camera), 0, 1'b1);
      background = make_texel(texel_red(old), texel_green(old), texel_blue(old), texel_depth(old), (age > 255) ? 255 : age, 1'b1);
    end else begin
      foreground = '0;
      background = make_texel(blend_value(texel_red(old), texel_red(camera), k),
                              blend_value(texel_green(old), texel_green(camera), k),
                              blend_value(texel_blue(old), texel_blue(camera), k),
                              blend_value(texel_depth(old), texel_depth(camera), k),
                              0, 1'b1);
    end
    return {background, foreground};
  endfunction

  // Coordinate interpolation
  function automatic int interpolate(int top_left, int top_right, int bottom_left, int bottom_right, int i, int j);
    int left;
    int right;
    left = top_left * (16 - j) + bottom_left * j;
    right = top_right * (16 - j) + bottom_right * j;
    return (left * (16 - i) + right * i + 128) >>> 8;
  endfunction

  function automatic int corner_u(logic [31:0] corner);
    return int'($signed(corner[15:0]));
  endfunction

  function automatic int corner_v(logic [31:0] corner);
    return int'($signed(corner[31:16]));
  endfunction

  function automatic logic [31:0] make_corner(int u, int v);
    return {v[15:0], u[15:0]};
  endfunction

  // Window clamps and offsets
  function automatic int clamp_coord(int coord, output bit clamped);
    clamped = (coord < 0) || (coord > COORD_MAX);
    if (coord < 0)
      return 0;
    if (coord > COORD_MAX)
      return COORD_MAX;
    return coord;
  endfunction

  function automatic int window_origin(int position_0, int position_1);
    int origin;
    origin = ((position_0 < position_1) ? position_0 : position_1) & ~1;
    return (origin > ORIGIN_MAX) ? ORIGIN_MAX : origin;
  endfunction

  function automatic int window_offset(int position, int origin, output bit minified);
    minified = (position - origin) > 2;
    return minified ? 2 : position - origin;
  endfunction

  // Presence, age and absent-texel substitution
  function automatic void select_texels(input texel_t t00, input texel_t t10, input texel_t t01, input texel_t t11,
                                        input int fx, input int fy,
                                        output texel_t s00, output texel_t s10, output texel_t s01, output texel_t s11);
    texel_t nearest;
    case ({fy >= 32, fx >= 32})
      2'b00: nearest = t00;
      2'b01: nearest = t10;
      2'b10: nearest = t01;
      default: nearest = t11;
    endcase
    s00 = texel_present(t00) ? t00 : nearest;
    s10 = texel_present(t10) ? t10 : nearest;
    s01 = texel_present(t01) ? t01 : nearest;
    s11 = texel_present(t11) ? t11 : nearest;
  endfunction

  function automatic texel_t nearest_texel(texel_t t00, texel_t t10, texel_t t01, texel_t t11, int fx, int fy);
    case ({fy >= 32, fx >= 32})
      2'b00: return t00;
      2'b01: return t10;
      2'b10: return t01;
      default: return t11;
    endcase
  endfunction

  // Bilinear filter of one channel
  function automatic int lerp2d(int v00, int v10, int v01, int v11, int fx, int fy);
    int top;
    int bottom;
    top = (v00 * (64 - fx) + v10 * fx + 32) >> 6;
    bottom = (v01 * (64 - fx) + v11 * fx + 32) >> 6;
    return (top * (64 - fy) + bottom * fy + 32) >> 6;
  endfunction

  // Filtered pixel: R, G, B and depth filtered, age and present from the nearest texel
  function automatic texel_t filter_pixel(texel_t t00, texel_t t10, texel_t t01, texel_t t11, int fx, int fy);
    texel_t s00;
    texel_t s10;
    texel_t s01;
    texel_t s11;
    texel_t nearest;
    nearest = nearest_texel(t00, t10, t01, t11, fx, fy);
    select_texels(t00, t10, t01, t11, fx, fy, s00, s10, s01, s11);
    return make_texel(lerp2d(texel_red(s00), texel_red(s10), texel_red(s01), texel_red(s11), fx, fy),
                      lerp2d(texel_green(s00), texel_green(s10), texel_green(s01), texel_green(s11), fx, fy),
                      lerp2d(texel_blue(s00), texel_blue(s10), texel_blue(s01), texel_blue(s11), fx, fy),
                      lerp2d(texel_depth(s00), texel_depth(s10), texel_depth(s01), texel_depth(s11), fx, fy),
                      texel_age(nearest), texel_present(nearest));
  endfunction

  // Composite of one pixel
  function automatic logic [29:0] composite(texel_t foreground, texel_t background, int age_limit, logic [29:0] fill_color);
    if (texel_present(foreground) && texel_depth(foreground) <= texel_depth(background))
      return foreground[29:0];
    if (texel_age(background) > age_limit)
      return fill_color;
    return background[29:0];
  endfunction

  // Fill beat to quads: half 0 is bits 255:0, half 1 is bits 511:256
  function automatic void fill_quad(input int beat, input int half, output int layer, output int qx, output int qy);
    int n;
    layer = beat / 128;
    n = beat % 128;
    qy = n / 8;
    qx = 2 * (n % 8) + half;
  endfunction

  function automatic int quad_bank(int qx, int qy);
    return 2 * (qy % 2) + (qx % 2);
  endfunction

  function automatic int quad_address(int qx, int qy);
    return 8 * (qy / 2) + (qx / 2);
  endfunction

  // Per-pixel detail of one layer, kept for reports and stimulus coverage
  typedef struct {
    int u;
    int v;
    int x;
    int y;
    int fx;
    int fy;
    int dx;
    int dy;
    bit clamped;
    bit minified;
  } footprint_t;

  // One camera tile
  class decomp_tile;
    texel_t camera [TILE_PIXELS];
    int pixels;

    function new();
      pixels = 0;
    endfunction

    function void add_camera_beat(texel_t data);
      camera[pixels] = data;
      pixels++;
    endfunction

    function bit complete();
      return pixels == TILE_PIXELS;
    endfunction

    function histogram_t histogram(int base, int shift);
      histogram_t counts;
      counts = '0;
      for (int n = 0; n < TILE_PIXELS; n++)
        counts[depth_bin(texel_depth(camera[n]), base, shift)] += 9'd1;
      return counts;
    endfunction

    function logic [15:0] near(int base, int shift);
      return near_bins(histogram(base, shift));
    endfunction

    function logic [127:0] layer_beat(int n, texel_t old, logic [15:0] near_mask, int base, int shift, int k);
      return classify(camera[n], old, near_mask[depth_bin(texel_depth(camera[n]), base, shift)], k);
    endfunction
  endclass

  // One output tile: mesh record, both source windows and the sampled registers
  class warp_tile;
    logic [15:0] tag;
    logic [31:0] corners [2][4];
    texel_t texels [2][WINDOW_TEXELS][WINDOW_TEXELS];
    int mesh_beats;
    int fill_beats;

    function new();
      tag = '0;
      mesh_beats = 0;
      fill_beats = 0;
      for (int layer = 0; layer < 2; layer++)
        for (int c = 0; c < 4; c++)
          corners[layer][c] = '0;
    endfunction

    function void add_mesh_beat(logic [63:0] data);
      if (mesh_beats == 0) begin
        tag = data[15:0];
      end else begin
        corners[(mesh_beats - 1) / 2][2 * ((mesh_beats - 1) % 2)] = data[31:0];
        corners[(mesh_beats - 1) / 2][2 * ((mesh_beats - 1) % 2) + 1] = data[63:32];
      end
      mesh_beats++;
    endfunction

    function void add_fill_beat(logic [511:0] data);
      int layer;
      int qx;
      int qy;
      for (int half = 0; half < 2; half++) begin
        fill_quad(fill_beats, half, layer, qx, qy);
        for (int t = 0; t < 4; t++)
          texels[layer][2 * qy + t / 2][2 * qx + t % 2] = data[256 * half + 64 * t +: 64];
      end
      fill_beats++;
    endfunction

    function bit mesh_complete();
      return mesh_beats == MESH_BEATS;
    endfunction

    function bit fill_complete();
      return fill_beats == FILL_BEATS;
    endfunction

    // Footprints of one pair in one layer
    function void footprints(input int layer, input int pair, output footprint_t left, output footprint_t right);
      footprint_t f [2];
      int ox;
      int oy;
      for (int k = 0; k < 2; k++) begin
        bit clamp_u;
        bit clamp_v;
        int i;
        int j;
        i = 2 * (pair % 8) + k;
        j = pair / 8;
        f[k].u = clamp_coord(interpolate(corner_u(corners[layer][0]), corner_u(corners[layer][1]),
                                         corner_u(corners[layer][2]), corner_u(corners[layer][3]), i, j), clamp_u);
        f[k].v = clamp_coord(interpolate(corner_v(corners[layer][0]), corner_v(corners[layer][1]),
                                         corner_v(corners[layer][2]), corner_v(corners[layer][3]), i, j), clamp_v);
        f[k].clamped = clamp_u | clamp_v;
        f[k].x = f[k].u >> 6;
        f[k].y = f[k].v >> 6;
        f[k].fx = f[k].u & 63;
        f[k].fy = f[k].v & 63;
      end
      ox = window_origin(f[0].x, f[1].x);
      oy = window_origin(f[0].y, f[1].y);
      for (int k = 0; k < 2; k++) begin
        bit minify_x;
        bit minify_y;
        f[k].dx = window_offset(f[k].x, ox, minify_x);
        f[k].dy = window_offset(f[k].y, oy, minify_y);
        f[k].minified = minify_x | minify_y;
        f[k].x = ox + f[k].dx;
        f[k].y = oy + f[k].dy;
      end
      left = f[0];
      right = f[1];
    endfunction

    function texel_t sample(int layer, footprint_t f);
      return filter_pixel(texels[layer][f.y][f.x], texels[layer][f.y][f.x + 1],
                          texels[layer][f.y + 1][f.x], texels[layer][f.y + 1][f.x + 1], f.fx, f.fy);
    endfunction

    // Composited pair for the given sampled registers
    function logic [59:0] pair_data(int pair, int age_limit, logic [29:0] fill_color);
      footprint_t f [2][2];
      texel_t fg;
      texel_t bg;
      logic [59:0] data;
      footprints(0, pair, f[0][0], f[0][1]);
      footprints(1, pair, f[1][0], f[1][1]);
      for (int k = 0; k < 2; k++) begin
        fg = sample(0, f[0][k]);
        bg = sample(1, f[1][k]);
        data[30 * k +: 30] = composite(fg, bg, age_limit, fill_color);
      end
      return data;
    endfunction

    // STATUS bits that the tile sets: bit 0 EDGE, bit 1 MINIFY
    function logic [1:0] status_bits();
      footprint_t left;
      footprint_t right;
      logic [1:0] bits;
      bits = '0;
      for (int layer = 0; layer < 2; layer++)
        for (int pair = 0; pair < TILE_PAIRS; pair++) begin
          footprints(layer, pair, left, right);
          bits[0] |= left.clamped | right.clamped;
          bits[1] |= left.minified | right.minified;
        end
      return bits;
    endfunction
  endclass

  // Worked examples and hand-computed cases; returns the number of failures
  function automatic int self_check();
    int failures;
    histogram_t counts;
    logic [15:0] near;
    texel_t a;
    texel_t b;
    texel_t c;
    texel_t d;
    texel_t r;
    bit flag;
    int layer;
    int qx;
    int qy;
    warp_tile tile;
    footprint_t left;
    footprint_t right;
    failures = 0;

    // two-means worked example
    counts = '0;
    counts[2] = 9'd100;
    counts[12] = 9'd156;
    near = near_bins(counts);
    if (near != 16'h00FF) begin
      $display("MODEL CHECK two-means example: near bins %h, expected 00ff", near);
      failures++;
    end

    // all pixels in one bin leave the far centroid at 240
    counts = '0;
    counts[0] = 9'd256;
    near = near_bins(counts);
    if (near != 16'h00FF) begin
      $display("MODEL CHECK two-means single bin: near bins %h, expected 00ff", near);
      failures++;
    end

    // first step moves both centroids, second step moves the split
    counts = '0;
    counts[6] = 9'd100;
    counts[8] = 9'd100;
    counts[15] = 9'd56;
    near = near_bins(counts);
    if (near != 16'h0FFF) begin
      $display("MODEL CHECK two-means moving split: near bins %h, expected 0fff", near);
      failures++;
    end

    // histogram bins
    if (depth_bin(99, 100, 2) != 0 || depth_bin(100, 100, 2) != 0 || depth_bin(104, 100, 2) != 1
        || depth_bin(65535, 0, 12) != 15 || depth_bin(65535, 0, 15) != 1 || depth_bin(20, 0, 0) != 15) begin
      $display("MODEL CHECK depth bins");
      failures++;
    end

    // blend worked examples and ends of k
    if (blend_value(100, 103, 1) != 102 || blend_value(103, 100, 1) != 102
        || blend_value(5, 1000, 0) != 1000 || blend_value(1000, 5, 7) != 992
        || blend_value(0, 65535, 7) != 512 || blend_value(65535, 0, 7) != 65023
        || blend_value(10, 11, 2) != 10 || blend_value(10, 12, 2) != 11) begin
      $display("MODEL CHECK blend");
      failures++;
    end

    // classify: foreground keeps the camera texel and ages the background
    a = make_texel(1, 2, 3, 400, 9, 1'b0);
    b = make_texel(10, 20, 30, 4000, 255, 1'b0);
    if (classify(a, b, 1'b1, 2) != {make_texel(10, 20, 30, 4000, 255, 1'b1), make_texel(1, 2, 3, 400, 0, 1'b1)}
        || classify(a, make_texel(10, 20, 30, 4000, 254, 1'b0), 1'b1, 2)
           != {make_texel(10, 20, 30, 4000, 255, 1'b1), make_texel(1, 2, 3, 400, 0, 1'b1)}
        || classify(a, b, 1'b0, 2) != {make_texel(8, 16, 23, 3100, 0, 1'b1), 64'd0}) begin
      $display("MODEL CHECK classify");
      failures++;
    end

    // interpolation of an affine mesh reproduces its corners and steps
    if (interpolate(64, 64 + 16 * 40, 64 + 16 * 8, 64 + 16 * 48, 0, 0) != 64
        || interpolate(64, 64 + 16 * 40, 64 + 16 * 8, 64 + 16 * 48, 3, 5) != 64 + 3 * 40 + 5 * 8
        || interpolate(-640, -640, 640, 640, 0, 8) != 0
        || interpolate(0, 1, 0, 1, 8, 0) != 1
        || interpolate(0, 1, 0, 1, 7, 0) != 0) begin
      $display("MODEL CHECK interpolation");
      failures++;
    end

    // clamps, origin and offsets
    qx = clamp_coord(-1, flag);
    if (qx != 0 || !flag) begin
      $display("MODEL CHECK clamp below");
      failures++;
    end
    qx = clamp_coord(1984, flag);
    if (qx != 1983 || !flag) begin
      $display("MODEL CHECK clamp above");
      failures++;
    end
    qx = clamp_coord(1983, flag);
    if (qx != 1983 || flag) begin
      $display("MODEL CHECK clamp inside");
      failures++;
    end
    if (window_origin(5, 4) != 4 || window_origin(30, 30) != 28 || window_origin(3, 7) != 2) begin
      $display("MODEL CHECK window origin");
      failures++;
    end
    qx = window_offset(7, 2, flag);
    if (qx != 2 || !flag) begin
      $display("MODEL CHECK offset clamp");
      failures++;
    end
    qx = window_offset(4, 2, flag);
    if (qx != 2 || flag) begin
      $display("MODEL CHECK offset");
      failures++;
    end

    // filter: half way between 0 and 64, rounding half up
    a = make_texel(0, 0, 0, 0, 1, 1'b1);
    b = make_texel(64, 1, 1023, 65535, 2, 1'b1);
    r = filter_pixel(a, b, a, b, 32, 0);
    if (r != make_texel(32, 1, 512, 32768, 2, 1'b1)) begin
      $display("MODEL CHECK filter: %h", r);
      failures++;
    end
    r = filter_pixel(a, b, a, b, 31, 63);
    if (r != make_texel(31, 0, 496, 31744, 1, 1'b1)) begin
      $display("MODEL CHECK filter fraction: %h", r);
      failures++;
    end

    // absent texels take the nearest texel's value
    c = make_texel(1023, 1023, 1023, 100, 7, 1'b0);
    d = '0;
    r = filter_pixel(b, d, b, d, 20, 0);
    if (r != b) begin
      $display("MODEL CHECK substitution: %h", r);
      failures++;
    end
    r = filter_pixel(c, c, c, c, 40, 40);
    if (r != c) begin
      $display("MODEL CHECK absent nearest: %h", r);
      failures++;
    end
    r = filter_pixel(b, d, b, d, 40, 0);
    if (r != make_texel(24, 0, 384, 24576, 0, 1'b0)) begin
      $display("MODEL CHECK absent nearest: %h", r);
      failures++;
    end

    // composite: ties go to the foreground, stale background shows the fill colour
    a = make_texel(1, 2, 3, 500, 0, 1'b1);
    b = make_texel(4, 5, 6, 500, 40, 1'b1);
    if (composite(a, b, 32, 30'h1234) != a[29:0] || composite(a & ~(64'd1 << 54), b, 32, 30'h1234) != 30'h1234
        || composite(a & ~(64'd1 << 54), b, 40, 30'h1234) != b[29:0]
        || composite(make_texel(1, 2, 3, 501, 0, 1'b1), b, 255, 30'h1234) != b[29:0]) begin
      $display("MODEL CHECK composite");
      failures++;
    end

    // fill beats to quads and banks
    fill_quad(0, 1, layer, qx, qy);
    if (layer != 0 || qx != 1 || qy != 0 || quad_bank(qx, qy) != 1 || quad_address(qx, qy) != 0) begin
      $display("MODEL CHECK fill beat 0");
      failures++;
    end
    fill_quad(255, 1, layer, qx, qy);
    if (layer != 1 || qx != 15 || qy != 15 || quad_bank(qx, qy) != 3 || quad_address(qx, qy) != 63) begin
      $display("MODEL CHECK fill beat 255");
      failures++;
    end
    fill_quad(137, 0, layer, qx, qy);
    if (layer != 1 || qx != 2 || qy != 1 || quad_bank(qx, qy) != 2 || quad_address(qx, qy) != 1) begin
      $display("MODEL CHECK fill beat 137");
      failures++;
    end

    // window texel placement and a minifying footprint
    tile = new();
    for (int n = 0; n < FILL_BEATS; n++) begin
      logic [511:0] beat;
      for (int t = 0; t < 8; t++)
        beat[64 * t +: 64] = make_texel(n % 1024, t, n / 128, 0, 0, 1'b1);
      tile.add_fill_beat(beat);
    end
    a = tile.texels[1][3][5];
    if (texel_red(a) != 128 + 8 + 1 || texel_green(a) != 3 || texel_blue(a) != 1) begin
      $display("MODEL CHECK window placement: %h", a);
      failures++;
    end
    tile.add_mesh_beat(64'h0000_0000_0000_00A5);
    tile.add_mesh_beat({make_corner(240 + 16 * 96, 64), make_corner(240, 64)});
    tile.add_mesh_beat({make_corner(240 + 16 * 96, 64 + 1024), make_corner(240, 64 + 1024)});
    tile.add_mesh_beat({make_corner(-64, 64), make_corner(-64, 64)});
    tile.add_mesh_beat({make_corner(-64, 64), make_corner(-64, 64)});
    tile.footprints(0, 0, left, right);
    if (tile.tag != 16'h00A5 || left.x != 3 || right.x != 4 || left.dx != 1 || right.dx != 2 || right.fx != 16 || !right.minified
        || left.minified || left.fx != 48) begin
      $display("MODEL CHECK footprint: %0d %0d %0d %0d", left.x, right.x, left.dx, right.dx);
      failures++;
    end
    tile.footprints(0, 1, left, right);
    if (left.x != 6 || right.x != 8 || left.dx != 0 || right.dx != 2 || right.minified || right.fx != 16) begin
      $display("MODEL CHECK two-texel step: %0d %0d %0d %0d", left.x, right.x, left.dx, right.dx);
      failures++;
    end
    tile.footprints(1, 0, left, right);
    if (!left.clamped || left.u != 0 || left.minified) begin
      $display("MODEL CHECK edge clamp");
      failures++;
    end
    if (tile.status_bits() != 2'b11) begin
      $display("MODEL CHECK status bits");
      failures++;
    end
    return failures;
  endfunction

endpackage
