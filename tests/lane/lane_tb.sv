// Lane smoke test

`timescale 1ns/1ps

module lane_tb #(
  parameter int DEPTH = 8
);

  // picture layout in 256-byte blocks
  localparam int LUMA_STRIDE = 16;
  localparam int CHROMA_STRIDE = 8;
  localparam int CB_OFFSET = 1024;
  localparam int CR_OFFSET = 1280;
  localparam int REF_BLOCKS = 2048;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [151:0] disp_data = '0;
  logic         disp_credit;
  logic         ctl_clear = 1'b0;
  logic         ctl_idle;
  logic         ctl_bad_plane;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [3:0]   miss_ref;
  logic [1:0]   miss_plane;
  logic [8:0]   miss_col;
  logic [11:0]  miss_row;
  logic [5:0]   miss_slot;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_slot = '0;
  logic [2:0]   fill_beat = '0;
  logic [255:0] fill_data = '0;
  logic         edge_req_valid;
  logic         edge_req_ready = 1'b0;
  logic [3:0]   edge_req_ref;
  logic [1:0]   edge_req_plane;
  logic [1:0]   edge_req_side;
  logic [13:0]  edge_req_fixed;
  logic [13:0]  edge_req_start;
  logic [2:0]   edge_req_words;
  logic [13:0]  edge_req_low;
  logic [13:0]  edge_req_high;
  logic         edge_data_valid = 1'b0;
  logic [79:0]  edge_data = '0;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic [239:0] row_data;
  logic [11:0]  row_tag;
  logic         row_last;
  logic [3:0]   scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int credits = DEPTH;
  int misses = 0;
  int edge_requests = 0;
  int bad_planes = 0;
  int sent_bad_planes = 0;
  int sent_edges = 0;
  int rows_seen = 0;
  int ready_mode = 0;
  int fill_delay_max = 30;
  int dispatch_cycle = -1;
  int first_row_cycle = -1;
  int reset_cycles = 0;
  int send_cycle = 0;
  int stream_first = -1;
  int stream_last = -1;
  int stream_rows = 0;

  // expected rows in acceptance order
  typedef struct {
    logic [239:0] data;
    logic [11:0]  tag;
    logic         last;
  } row_t;

  row_t expected[$];

  rfe_lane #(
    .LANE_QUEUE_DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .disp_credit     (disp_credit),
    .ctl_clear       (ctl_clear),
    .ctl_idle        (ctl_idle),
    .ctl_bad_plane   (ctl_bad_plane),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_ref        (miss_ref),
    .miss_plane      (miss_plane),
    .miss_col        (miss_col),
    .miss_row        (miss_row),
    .miss_slot       (miss_slot),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .edge_req_valid  (edge_req_valid),
    .edge_req_ready  (edge_req_ready),
    .edge_req_ref    (edge_req_ref),
    .edge_req_plane  (edge_req_plane),
    .edge_req_side   (edge_req_side),
    .edge_req_fixed  (edge_req_fixed),
    .edge_req_start  (edge_req_start),
    .edge_req_words  (edge_req_words),
    .edge_req_low    (edge_req_low),
    .edge_req_high   (edge_req_high),
    .edge_data_valid (edge_data_valid),
    .edge_data       (edge_data),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_tag         (row_tag),
    .row_last        (row_last)
  );

  always #0.4545 clk = ~clk;

  // The kit's bank model ORs a write into the old word. Clear the word just
  // count_before each write so that the model behaves as a plain write.
  for (genvar bank = 0; bank < 4; bank++) begin : g_plain_write
    always @(negedge clk) begin
      if (dut.g_bank[bank].u_bank.ce && dut.g_bank[bank].u_bank.we) begin
        dut.g_bank[bank].u_bank.u_ram.mem[dut.g_bank[bank].u_bank.addr] = '0;
      end
    end
  end

  // test picture
  function automatic logic [9:0] sample(input int ref_slot, input int plane, input int x, input int y);
    longint unsigned block;
    longint unsigned address;
    longint unsigned hash;
    int offset;
    int stride;
    offset = plane == 0 ? 0 : (plane == 1 ? CB_OFFSET : CR_OFFSET);
    stride = plane == 0 ? LUMA_STRIDE : CHROMA_STRIDE;
    block = longint'(ref_slot * REF_BLOCKS + offset + (y >> 2) * stride + (x >> 5)) & 64'hFFFF_FFFF;
    address = (256 * block + 64 * (y & 3) + 2 * (x & 31)) & 64'hFF_FFFF_FFFF;
    hash = ((address >> 1) * 64'd2654435761) & 64'hFFFF_FFFF;
    return 10'((hash >> 22) & 64'h3FF);
  endfunction

  function automatic logic [15:0] container(input int ref_slot, input int plane, input int x, input int y);
    longint unsigned block;
    longint unsigned address;
    longint unsigned hash;
    int offset;
    int stride;
    offset = plane == 0 ? 0 : (plane == 1 ? CB_OFFSET : CR_OFFSET);
    stride = plane == 0 ? LUMA_STRIDE : CHROMA_STRIDE;
    block = longint'(ref_slot * REF_BLOCKS + offset + (y >> 2) * stride + (x >> 5)) & 64'hFFFF_FFFF;
    address = (256 * block + 64 * (y & 3) + 2 * (x & 31)) & 64'hFF_FFFF_FFFF;
    hash = ((address >> 1) * 64'd2654435761) & 64'hFFFF_FFFF;
    return 16'((((hash >> 22) & 64'h3FF) << 6) | (hash & 64'h3F));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // queue the rows that a request must return
  task automatic expect_rows(input logic [151:0] request);
    int x;
    int y;
    int vector_x;
    int vector_y;
    int width;
    int height;
    int taps;
    int plane;
    int ref_slot;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int x0;
    int y0;
    int footprint_width;
    int footprint_height;
    row_t row;
    x = int'(request[13:0]);
    y = int'(request[27:14]);
    vector_x = int'($signed(request[43:28]));
    vector_y = int'($signed(request[59:44]));
    width = 2 << request[61:60];
    height = 2 << request[63:62];
    taps = 2 * (int'(request[65:64]) + 1);
    plane = int'(request[67:66]);
    ref_slot = int'(request[71:68]);
    x_min = int'(request[109:96]);
    x_max = int'(request[123:110]);
    y_min = int'(request[137:124]);
    y_max = int'(request[151:138]);
    if (plane == 1 || plane == 2) begin
      x_min = x_min >> 1;
      x_max = x_max >> 1;
      y_min = y_min >> 1;
      y_max = y_max >> 1;
    end
    x0 = x + vector_x - taps / 2 + 1;
    y0 = y + vector_y - taps / 2 + 1;
    footprint_width = width + taps - 1;
    footprint_height = height + taps - 1;
    for (int r = 0; r < footprint_height; r++) begin
      for (int p = 0; p < 24; p++) begin
        int column;
        int line;
        column = clamp(x0 + (p < footprint_width - 1 ? p : footprint_width - 1), x_min, x_max);
        line = clamp(y0 + r, y_min, y_max);
        row.data[10 * p +: 10] = plane == 3 ? 10'd0 : sample(ref_slot, plane, column, line);
      end
      row.tag = request[95:84];
      row.last = r == footprint_height - 1;
      expected.push_back(row);
    end
  endtask

  // build a request
  function automatic logic [151:0] make_request(input int x, input int y, input int vector_x, input int vector_y,
                                                 input int width_code, input int height_code, input int taps_code,
                                                 input int plane, input int ref_slot, input int tag,
                                                 input int x_min, input int x_max, input int y_min, input int y_max);
    logic [151:0] request;
    request = '0;
    request[13:0] = 14'(x);
    request[27:14] = 14'(y);
    request[43:28] = 16'(vector_x);
    request[59:44] = 16'(vector_y);
    request[61:60] = 2'(width_code);
    request[63:62] = 2'(height_code);
    request[65:64] = 2'(taps_code);
    request[67:66] = 2'(plane);
    request[71:68] = 4'(ref_slot);
    request[95:84] = 12'(tag);
    request[109:96] = 14'(x_min);
    request[123:110] = 14'(x_max);
    request[137:124] = 14'(y_min);
    request[151:138] = 14'(y_max);
    return request;
  endfunction

  // tell whether a footprint lies wholly outside its tile
  function automatic bit outside(input logic [151:0] request);
    int taps;
    int x0;
    int y0;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int chroma;
    taps = 2 * (int'(request[65:64]) + 1);
    chroma = request[67:66] == 2'd1 || request[67:66] == 2'd2;
    x_min = int'(request[109:96]) >> chroma;
    x_max = int'(request[123:110]) >> chroma;
    y_min = int'(request[137:124]) >> chroma;
    y_max = int'(request[151:138]) >> chroma;
    x0 = int'(request[13:0]) + int'($signed(request[43:28])) - taps / 2 + 1;
    y0 = int'(request[27:14]) + int'($signed(request[59:44])) - taps / 2 + 1;
    return x0 + (2 << request[61:60]) + taps - 2 < x_min || x0 > x_max ||
           y0 + (2 << request[63:62]) + taps - 2 < y_min || y0 > y_max;
  endfunction

  // dispatch one request when a credit is free
  task automatic send(input logic [151:0] request);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    expect_rows(request);
    if (request[67:66] == 2'd3) begin
      sent_bad_planes++;
    end else if (outside(request)) begin
      sent_edges++;
    end
    send_cycle = cycle;
    disp_valid <= 1'b1;
    disp_data <= request;
    @(negedge clk);
    disp_valid <= 1'b0;
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!(ctl_idle && expected.size() == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(ctl_idle && expected.size() == 0, $sformatf("lane idle within %0d cycles (%0d rows missing)", limit, expected.size()));
  endtask

  // count cycles, credits and pulses
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (disp_credit) begin
      credits = credits + 1;
    end
    if (ctl_bad_plane) begin
      bad_planes <= bad_planes + 1;
    end
    if (disp_valid) begin
      dispatch_cycle <= cycle;
    end
    if (row_valid && first_row_cycle < 0) begin
      first_row_cycle <= cycle;
    end
  end

  // check every row taken at the port
  always @(posedge clk) begin
    if (rst_n && row_valid && row_ready) begin
      rows_seen++;
      if (expected.size() == 0) begin
        check(1'b0, "row with none expected");
      end else begin
        row_t want;
        want = expected.pop_front();
        check(row_data == want.data && row_tag == want.tag && row_last == want.last,
              $sformatf("row tag %03h last %0d, expected tag %03h last %0d, data %s", row_tag, row_last, want.tag, want.last,
                        row_data == want.data ? "equal" : "differs"));
      end
    end
  end

  // time the rows of the streaming run
  always @(posedge clk) begin
    if (row_valid && row_ready) begin
      if (stream_first < 0) begin
        stream_first <= cycle;
      end
      stream_last <= cycle;
      stream_rows <= stream_rows + 1;
    end
  end

  // check that the lane reports idle only with nothing left to return
  always @(posedge clk) begin
    if (rst_n && ctl_idle && expected.size() != 0 && cycle > send_cycle + 2) begin
      check(1'b0, $sformatf("ctl_idle high with %0d rows to return", expected.size()));
    end
  end

  // check that the row port is idle from the second cycle of a reset
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 1 && (row_valid || miss_valid || edge_req_valid || disp_credit)) begin
      check(1'b0, $sformatf("outputs active in reset cycle %0d", reset_cycles + 1));
    end
  end

  // hold the row port as the phase asks
  always @(negedge clk) begin
    case (ready_mode)
      0: row_ready <= 1'b1;
      1: row_ready <= $urandom_range(0, 1) == 1;
      2: row_ready <= $urandom_range(0, 19) == 0;
      4: row_ready <= 1'b0;
      default: row_ready <= $urandom_range(0, 9) != 0;
    endcase
  end

  // answer misses with eight beats each, in order
  typedef struct {
    int ref_slot;
    int plane;
    int column;
    int row;
    int slot;
    int due;
  } miss_t;

  miss_t misses_open[$];

  always @(negedge clk) begin
    miss_ready <= $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && miss_valid && miss_ready) begin
      miss_t miss;
      miss.ref_slot = int'(miss_ref);
      miss.plane = int'(miss_plane);
      miss.column = int'(miss_col);
      miss.row = int'(miss_row);
      miss.slot = int'(miss_slot);
      miss.due = cycle + $urandom_range(4, fill_delay_max);
      misses_open.push_back(miss);
      misses++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        misses_open.delete();
      end else if (misses_open.size() != 0 && misses_open[0].due <= cycle) begin
        miss_t miss;
        miss = misses_open.pop_front();
        for (int beat = 0; beat < 8; beat++) begin
          logic [255:0] data;
          for (int index = 0; index < 16; index++) begin
            data[16 * index +: 16] = container(miss.ref_slot, miss.plane, 32 * miss.column + 16 * (beat % 2) + index, 4 * miss.row + beat / 2);
          end
          fill_valid <= 1'b1;
          fill_slot <= 6'(miss.slot);
          fill_beat <= 3'(beat);
          fill_data <= data;
          @(negedge clk);
          fill_valid <= 1'b0;
          if ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
          end
          if (!rst_n) begin
            break;
          end
        end
      end
    end
  end

  // answer edge requests with their words
  initial begin
    forever begin
      @(negedge clk);
      edge_req_ready <= 1'b0;
      if (edge_req_valid) begin
        int ref_slot;
        int plane;
        int side;
        int fixed;
        int start;
        int words;
        repeat ($urandom_range(0, 3)) @(negedge clk);
        edge_req_ready <= 1'b1;
        ref_slot = int'(edge_req_ref);
        plane = int'(edge_req_plane);
        side = int'(edge_req_side);
        fixed = int'(edge_req_fixed);
        start = int'(edge_req_start);
        words = int'(edge_req_words);
        edge_requests++;
        if (side >= 2) begin
          check(int'(edge_req_low) == (plane == 0 ? tile_y : tile_y / 2) && int'(edge_req_high) == (plane == 0 ? tile_y + 127 : (tile_y + 127) / 2),
                $sformatf("edge request rows %0d to %0d", edge_req_low, edge_req_high));
        end
        @(negedge clk);
        edge_req_ready <= 1'b0;
        repeat ($urandom_range(2, 12)) @(negedge clk);
        for (int word = 0; word < words; word++) begin
          logic [79:0] data;
          for (int index = 0; index < 8; index++) begin
            if (side < 2) begin
              data[10 * index +: 10] = sample(ref_slot, plane, start + 8 * word + index, fixed);
            end else begin
              data[10 * index +: 10] = sample(ref_slot, plane, fixed, start + 8 * word + index);
            end
          end
          if (!rst_n) begin
            break;
          end
          edge_data_valid <= 1'b1;
          edge_data <= data;
          @(negedge clk);
          edge_data_valid <= 1'b0;
        end
      end
    end
  end

  // stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // a tile of 128 by 128 luma samples
  int tile_x;
  int tile_y;

  function automatic logic [151:0] tile_request(input int x, input int y, input int vector_x, input int vector_y,
                                                 input int width_code, input int height_code, input int taps_code,
                                                 input int plane, input int ref_slot, input int tag);
    return make_request(x, y, vector_x, vector_y, width_code, height_code, taps_code, plane, ref_slot, tag,
                        tile_x, tile_x + 127, tile_y, tile_y + 127);
  endfunction

  // measure the first row of one request to an idle lane
  task automatic latency(input logic [151:0] request, input int limit, input string what);
    first_row_cycle = -1;
    send(request);
    wait_idle(2000);
    check(first_row_cycle - dispatch_cycle <= limit,
          $sformatf("%s: first row %0d cycles after dispatch, limit %0d", what, first_row_cycle - dispatch_cycle, limit));
    $display("  %s: %0d cycles", what, first_row_cycle - dispatch_cycle);
  endtask

  initial begin
    logic [151:0] request;
    int tag;
    int count_before;
    tag = 0;
    tile_x = 128;
    tile_y = 64;

    // reset
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    $display("phase 1: hit latency");
    request = tile_request(160, 100, 3, -2, 2, 2, 3, 0, 0, tag++);
    latency(request, 400, "luma 8x8 miss");
    request[95:84] = 12'(tag++);
    latency(request, 8, "luma 8x8 hit, one line");
    request = tile_request(184, 100, 1, 1, 2, 2, 3, 0, 1, tag++);
    latency(request, 400, "luma 8x8 miss, two lines");
    request[95:84] = 12'(tag++);
    latency(request, 8, "luma 8x8 hit, two lines");
    request = tile_request(92, 44, -3, 0, 1, 1, 1, 1, 1, tag++);
    latency(request, 400, "chroma 4x4 miss");
    request[95:84] = 12'(tag++);
    latency(request, 8, "chroma 4x4 hit");

    $display("phase 2: plane 3");
    count_before = bad_planes;
    send(tile_request(160, 100, 0, 0, 2, 2, 3, 3, 0, tag++));
    send(tile_request(170, 90, 0, 0, 0, 3, 0, 3, 2, tag++));
    wait_idle(2000);
    check(bad_planes - count_before == 2, $sformatf("ctl_bad_plane pulses %0d, expected 2", bad_planes - count_before));

    $display("phase 3: every side and corner outside the tile");
    count_before = sent_edges;
    for (int side = 0; side < 8; side++) begin
      int x;
      int y;
      x = side % 3 == 0 ? tile_x - 40 : (side % 3 == 1 ? tile_x + 40 : tile_x + 150);
      y = side < 3 ? tile_y - 30 : (side < 6 ? tile_y + 170 : tile_y + 60);
      if (side == 7) begin
        x = tile_x - 50;
      end
      send(tile_request(x, y, 0, 0, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), 0, 2, tag++));
      send(tile_request(x / 2, y / 2, 1, -1, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), 2, 3, tag++));
    end
    wait_idle(4000);
    check(sent_edges - count_before >= 12, $sformatf("%0d of 16 requests outside the tile", sent_edges - count_before));
    check(edge_requests == sent_edges, $sformatf("edge requests %0d, expected %0d", edge_requests, sent_edges));
    request = tile_request(tile_x - 30, tile_y + 50, 0, 0, 2, 2, 3, 0, 2, tag++);
    latency(request, 40, "edge left column");

    $display("phase 4: random traffic, ready always high");
    repeat (150) begin
      int plane;
      int base_x;
      int base_y;
      plane = $urandom_range(0, 9) == 0 ? 3 : $urandom_range(0, 2);
      base_x = plane == 0 ? tile_x : tile_x / 2;
      base_y = plane == 0 ? tile_y : tile_y / 2;
      send(tile_request(base_x + $urandom_range(0, plane == 0 ? 120 : 60), base_y + $urandom_range(0, plane == 0 ? 120 : 60),
                        $urandom_range(0, 24) - 12, $urandom_range(0, 24) - 12,
                        $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), plane, $urandom_range(0, 3), tag++));
    end
    wait_idle(20000);

    $display("phase 5: random traffic under back-pressure");
    for (int mode = 1; mode <= 3; mode++) begin
      ready_mode = mode;
      repeat (80) begin
        int plane;
        int base_x;
        int base_y;
        plane = $urandom_range(0, 2);
        base_x = plane == 0 ? tile_x : tile_x / 2;
        base_y = plane == 0 ? tile_y : tile_y / 2;
        send(tile_request(base_x + $urandom_range(0, plane == 0 ? 160 : 80) - 20, base_y + $urandom_range(0, plane == 0 ? 160 : 80) - 20,
                          $urandom_range(0, 40) - 20, $urandom_range(0, 40) - 20,
                          $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), plane, $urandom_range(0, 1), tag++));
      end
      wait_idle(40000);
    end
    ready_mode = 0;

    $display("phase 6: clear the cache");
    request = tile_request(160, 100, 3, -2, 2, 2, 3, 0, 0, tag++);
    send(request);
    wait_idle(2000);
    count_before = misses;
    request[95:84] = 12'(tag++);
    send(request);
    wait_idle(2000);
    check(misses == count_before, $sformatf("resident request missed %0d times", misses - count_before));
    @(negedge clk);
    ctl_clear <= 1'b1;
    @(negedge clk);
    ctl_clear <= 1'b0;
    repeat (2) @(negedge clk);
    request[95:84] = 12'(tag++);
    send(request);
    wait_idle(2000);
    check(misses > count_before, "request after clear misses again");

    $display("phase 7: lines on one slot with the row port held");
    ready_mode = 2;
    for (int step = 0; step < 2 * DEPTH; step++) begin
      send(tile_request(136, 72 + 32 * (step % 4), 0, 0, 2, 2, 3, 0, 1, tag++));
    end
    wait_idle(20000);
    ready_mode = 0;

    $display("phase 8: a line evicted by the request before it");
    send(tile_request(200, 80, 0, 0, 1, 1, 1, 0, 2, tag++));
    wait_idle(2000);
    for (int round = 0; round < 4; round++) begin
      send(tile_request(200, 80 + 32, 0, 0, 1, 1, 1, 0, 2, tag++));
      send(tile_request(200, 80, 0, 0, 1, 1, 1, 0, 2, tag++));
    end
    wait_idle(4000);

    $display("phase 10: one row per cycle on resident lines");
    send(tile_request(180, 150, 2, 1, 2, 2, 3, 0, 0, tag++));
    send(tile_request(90, 75, 1, 1, 2, 2, 1, 1, 0, tag++));
    wait_idle(2000);
    stream_first = -1;
    stream_rows = 0;
    for (int step = 0; step < DEPTH; step++) begin
      if (step % 2 == 0) begin
        send(tile_request(180, 150, 2, 1, 2, 2, 3, 0, 0, tag++));
      end else begin
        send(tile_request(90, 75, 1, 1, 2, 2, 1, 1, 0, tag++));
      end
    end
    wait_idle(2000);
    check(stream_last - stream_first + 1 == stream_rows, $sformatf("%0d rows took %0d cycles", stream_rows, stream_last - stream_first + 1));
    $display("  %0d rows in %0d cycles", stream_rows, stream_last - stream_first + 1);

    $display("phase 9: core reset in mid-traffic");
    ready_mode = 1;
    for (int step = 0; step < DEPTH + 4; step++) begin
      send(tile_request(130 + 7 * step, 70 + 5 * step, step - 6, 3 - step, $urandom_range(0, 3), $urandom_range(0, 3), 3, step % 3, 3, tag++));
    end
    ready_mode = 4;
    repeat (60) @(negedge clk);
    check(row_valid, "rows waiting when the reset comes");
    rst_n <= 1'b0;
    repeat (16) @(negedge clk);
    expected.delete();
    credits = DEPTH;
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    check(!row_valid && !miss_valid && !edge_req_valid, "no row, miss or edge request left after reset");
    sent_edges = edge_requests;
    ready_mode = 0;
    repeat (40) begin
      int plane;
      plane = $urandom_range(0, 2);
      send(tile_request((plane == 0 ? tile_x : tile_x / 2) + $urandom_range(0, 60), (plane == 0 ? tile_y : tile_y / 2) + $urandom_range(0, 60),
                        $urandom_range(0, 16) - 8, $urandom_range(0, 16) - 8, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), plane, 0, tag++));
    end
    wait_idle(20000);

    check(rows_seen > 0 && expected.size() == 0, $sformatf("%0d rows seen, %0d still expected", rows_seen, expected.size()));
    check(edge_requests == sent_edges, $sformatf("edge requests %0d, expected %0d", edge_requests, sent_edges));
    check(bad_planes == sent_bad_planes, $sformatf("ctl_bad_plane pulses %0d for %0d plane-3 requests", bad_planes, sent_bad_planes));
    $display("%0d rows, %0d misses, %0d edge requests in %0d cycles", rows_seen, misses, edge_requests, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
