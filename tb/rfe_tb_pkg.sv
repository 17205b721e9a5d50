// Testbench types and reference functions

`timescale 1ns / 1ps

package rfe_tb_pkg;

  typedef struct {
    int x;
    int y;
    int mv_x;
    int mv_y;
    int width;
    int height;
    int taps;
    int plane;
    int ref_slot;
    int tile;
    int tile_col;
    int tag;
  } request_t;

  typedef struct packed {
    logic [15:0][31:0] ref_base;
    logic [31:0] luma_stride;
    logic [31:0] chroma_stride;
    logic [31:0] cb_offset;
    logic [31:0] cr_offset;
  } layout_t;

  typedef struct {
    int x_min;
    int x_max;
    int y_min;
    int y_max;
  } rectangle_t;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PARAM = 12'h008;
  localparam logic [11:0] LUMA_STRIDE = 12'h010;
  localparam logic [11:0] CHROMA_STRIDE = 12'h014;
  localparam logic [11:0] CB_OFFSET = 12'h018;
  localparam logic [11:0] CR_OFFSET = 12'h01C;
  localparam logic [11:0] REF_BASE = 12'h040;
  localparam logic [11:0] BOUNDS = 12'h800;

  // Request fields
  function automatic logic [95:0] pack_request(request_t r);
    logic [95:0] d;
    d[13:0] = 14'(r.x);
    d[27:14] = 14'(r.y);
    d[43:28] = 16'(r.mv_x);
    d[59:44] = 16'(r.mv_y);
    d[61:60] = 2'(r.width);
    d[63:62] = 2'(r.height);
    d[65:64] = 2'(r.taps);
    d[67:66] = 2'(r.plane);
    d[71:68] = 4'(r.ref_slot);
    d[77:72] = 6'(r.tile);
    d[83:78] = 6'(r.tile_col);
    d[95:84] = 12'(r.tag);
    return d;
  endfunction

  function automatic request_t unpack_request(logic [95:0] d);
    request_t r;
    r.x = int'(d[13:0]);
    r.y = int'(d[27:14]);
    r.mv_x = int'($signed(d[43:28]));
    r.mv_y = int'($signed(d[59:44]));
    r.width = int'(d[61:60]);
    r.height = int'(d[63:62]);
    r.taps = int'(d[65:64]);
    r.plane = int'(d[67:66]);
    r.ref_slot = int'(d[71:68]);
    r.tile = int'(d[77:72]);
    r.tile_col = int'(d[83:78]);
    r.tag = int'(d[95:84]);
    return r;
  endfunction

  function automatic int block_samples(int code);
    return 2 << code;
  endfunction

  function automatic int tap_count(int code);
    return 2 * (code + 1);
  endfunction

  function automatic int footprint_height(logic [95:0] d);
    request_t r = unpack_request(d);
    return block_samples(r.height) + tap_count(r.taps) - 1;
  endfunction

  function automatic int footprint_width(logic [95:0] d);
    request_t r = unpack_request(d);
    return block_samples(r.width) + tap_count(r.taps) - 1;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Bounds word {y_max, y_min, x_max, x_min}, 14 bits each
  function automatic logic [55:0] pack_bounds(int x_min, int x_max, int y_min, int y_max);
    return {14'(y_max), 14'(y_min), 14'(x_max), 14'(x_min)};
  endfunction

  function automatic rectangle_t plane_bounds(logic [55:0] bounds, int plane);
    rectangle_t b;
    int shift = (plane == 0) ? 0 : 1;
    b.x_min = int'(bounds[13:0]) >> shift;
    b.x_max = int'(bounds[27:14]) >> shift;
    b.y_min = int'(bounds[41:28]) >> shift;
    b.y_max = int'(bounds[55:42]) >> shift;
    return b;
  endfunction

  // Test picture
  function automatic logic [15:0] picture_container(logic [39:0] address, int generation);
    logic [31:0] h;
    h = (address[32:1] + 32'(generation) * 32'h9E3779B9) * 32'd2654435761;
    return {h[31:22], h[5:0]};
  endfunction

  function automatic logic [39:0] sample_address(layout_t layout, int ref_slot, int plane, int x, int y);
    logic [31:0] offset;
    logic [31:0] stride;
    logic [31:0] block;
    offset = (plane == 1) ? layout.cb_offset : (plane == 2) ? layout.cr_offset : 32'd0;
    stride = (plane == 0) ? layout.luma_stride : layout.chroma_stride;
    block = layout.ref_base[ref_slot] + offset + 32'(y >> 2) * {16'd0, stride[15:0]} + 32'(x >> 5);
    return {block, 8'd0} + 40'(64 * (y & 3) + 2 * (x & 31));
  endfunction

  function automatic logic [9:0] picture_sample(layout_t layout, int generation, int ref_slot, int plane, int x, int y);
    logic [15:0] container;
    container = picture_container(sample_address(layout, ref_slot, plane, x, y), generation);
    return container[15:6];
  endfunction

  // Footprint rows
  function automatic logic [239:0] footprint_row(logic [95:0] d, logic [55:0] bounds, layout_t layout,
                                                 int generation, int r);
    request_t q = unpack_request(d);
    rectangle_t b = plane_bounds(bounds, q.plane);
    logic [239:0] row = '0;
    int taps = tap_count(q.taps);
    int wide = block_samples(q.width) + taps - 1;
    int x0 = q.x + q.mv_x - taps / 2 + 1;
    int y0 = q.y + q.mv_y - taps / 2 + 1;
    int cy = clamp(y0 + r, b.y_min, b.y_max);
    if (q.plane == 3)
      return row;
    for (int p = 0; p < 24; p++) begin
      int cx = clamp(x0 + ((p < wide) ? p : wide - 1), b.x_min, b.x_max);
      row[10*p +: 10] = picture_sample(layout, generation, q.ref_slot, q.plane, cx, cy);
    end
    return row;
  endfunction

  // Clamped samples that a request needs
  function automatic rectangle_t needed_area(logic [95:0] d, logic [55:0] bounds);
    request_t q = unpack_request(d);
    rectangle_t b = plane_bounds(bounds, q.plane);
    rectangle_t n;
    int taps = tap_count(q.taps);
    int x0 = q.x + q.mv_x - taps / 2 + 1;
    int y0 = q.y + q.mv_y - taps / 2 + 1;
    n.x_min = clamp(x0, b.x_min, b.x_max);
    n.x_max = clamp(x0 + block_samples(q.width) + taps - 2, b.x_min, b.x_max);
    n.y_min = clamp(y0, b.y_min, b.y_max);
    n.y_max = clamp(y0 + block_samples(q.height) + taps - 2, b.y_min, b.y_max);
    return n;
  endfunction

  // Edge words: the needed area widened to whole 8-sample words, kept inside the tile
  function automatic rectangle_t edge_word_area(rectangle_t area, rectangle_t tile);
    rectangle_t w;
    w.x_min = clamp(area.x_min & ~7, tile.x_min, tile.x_max);
    w.x_max = clamp(area.x_max | 7, tile.x_min, tile.x_max);
    w.y_min = clamp(area.y_min & ~7, tile.y_min, tile.y_max);
    w.y_max = clamp(area.y_max | 7, tile.y_min, tile.y_max);
    return w;
  endfunction

  // Whether a read burst covers samples of the area
  function automatic bit read_touches(layout_t layout, int ref_slot, int plane, rectangle_t area,
                                      logic [39:0] address, int beats);
    if (beats == 8) begin
      for (int line_y = area.y_min >> 2; line_y <= area.y_max >> 2; line_y++)
        for (int line_x = area.x_min >> 5; line_x <= area.x_max >> 5; line_x++)
          if (sample_address(layout, ref_slot, plane, 32 * line_x, 4 * line_y) == address)
            return 1;
      return 0;
    end
    for (int y = area.y_min; y <= area.y_max; y++)
      for (int half = area.x_min >> 4; half <= area.x_max >> 4; half++) begin
        logic [39:0] a = sample_address(layout, ref_slot, plane, 16 * half, y);
        if (beats == 2 && (a >> 6) == (address >> 6))
          return 1;
        if (beats == 1 && (a >> 5) == (address >> 5))
          return 1;
      end
    return 0;
  endfunction

  // Expected rows of one accepted request
  class expected_request;
    logic [95:0] data;
    int lane;
    int rows;
    int next_row;
    int tag;
    int kind;
    int serial;
    bit open;
    int alternatives;
    bit alive [4];
    logic [55:0] bounds [4];
    rectangle_t area [4];
    rectangle_t word_area [4];
    rectangle_t wide_area [4];
    logic [239:0] row [4][23];
    layout_t layout;
    longint accept_cycle;
    int latency;

    function new(logic [95:0] d, int kind_value, int serial_value, longint cycle);
      request_t q = unpack_request(d);
      data = d;
      lane = q.tile_col % 4;
      rows = footprint_height(d);
      next_row = 0;
      tag = q.tag;
      kind = kind_value;
      serial = serial_value;
      open = 0;
      alternatives = 0;
      accept_cycle = cycle;
      latency = -1;
    endfunction

    function void add_alternative(logic [55:0] bounds_value, layout_t layout_value, int generation);
      int a = alternatives;
      bounds[a] = bounds_value;
      area[a] = needed_area(data, bounds_value);
      word_area[a] = edge_word_area(area[a], plane_bounds(bounds_value, unpack_request(data).plane));
      wide_area[a] = edge_word_area(area[a], '{x_min: 0, x_max: 1 << 20, y_min: 0, y_max: 1 << 20});
      layout = layout_value;
      alive[a] = 1;
      for (int r = 0; r < rows; r++)
        row[a][r] = footprint_row(data, bounds_value, layout_value, generation, r);
      alternatives = a + 1;
    endfunction
  endclass

endpackage
