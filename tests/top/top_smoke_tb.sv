// Smoke test of the top's own units

`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int HALF_PERIOD = 455;
  localparam int LANE_QUEUE_DEPTH = rfe_lane_pkg::LANE_QUEUE_DEPTH;

  // Clocks: lite_clk rises on every other clk rising edge
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    #(HALF_PERIOD);
    lite_clk = 1'b1;
    forever #(2 * HALF_PERIOD) lite_clk = ~lite_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Unit under test, wired as in rfe_top with the lanes played here
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         core_rst_n;
  logic [3:0]   lane_rst_n;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [95:0]  req_data = '0;

  logic         lite_awvalid = 1'b0;
  logic         lite_awready;
  logic [11:0]  lite_awaddr = '0;
  logic         lite_wvalid = 1'b0;
  logic         lite_wready;
  logic [31:0]  lite_wdata = '0;
  logic [3:0]   lite_wstrb = '0;
  logic         lite_bvalid;
  logic         lite_bready = 1'b0;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid = 1'b0;
  logic         lite_arready;
  logic [11:0]  lite_araddr = '0;
  logic         lite_rvalid;
  logic         lite_rready = 1'b0;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;

  logic         reg_rst_n;
  logic         enable;
  logic [15:0]  luma_stride;
  logic [15:0]  chroma_stride;
  logic [31:0]  cb_offset;
  logic [31:0]  cr_offset;
  logic [511:0] ref_base;
  logic         hold;
  logic         ctl_clear;
  logic         engine_idle;
  logic         axi_error_event;
  logic [3:0]   bad_plane_event = '0;
  logic         bounds_valid;
  logic         bounds_write;
  logic         bounds_y;
  logic [5:0]   bounds_entry;
  logic [27:0]  bounds_wdata;
  logic         bounds_claim;
  logic         bounds_done;
  logic [27:0]  bounds_rdata;
  logic         bounds_read;
  logic [5:0]   bounds_read_entry;
  logic [27:0]  bounds_x;
  logic [27:0]  bounds_y_data;
  logic [3:0]   disp_valid;
  logic [1:0][151:0] disp_data;
  logic [3:0]   disp_credit = '0;
  logic         credits_full;
  logic [3:0]   ctl_idle = 4'hF;
  logic [3:0]   miss_valid = '0;
  logic [3:0]   miss_ready;
  logic [15:0]  miss_ref = '0;
  logic [7:0]   miss_plane = '0;
  logic [35:0]  miss_col = '0;
  logic [47:0]  miss_row = '0;
  logic [23:0]  miss_slot = '0;
  logic [3:0]   fill_valid;
  logic [23:0]  fill_slot;
  logic [11:0]  fill_beat;
  logic [255:0] fill_data;
  logic [3:0]   edge_req_valid = '0;
  logic [3:0]   edge_req_ready;
  logic [15:0]  edge_req_ref = '0;
  logic [7:0]   edge_req_plane = '0;
  logic [7:0]   edge_req_side = '0;
  logic [55:0]  edge_req_fixed = '0;
  logic [55:0]  edge_req_start = '0;
  logic [11:0]  edge_req_words = '0;
  logic [55:0]  edge_req_low = '0;
  logic [55:0]  edge_req_high = '0;
  logic [3:0]   edge_data_valid;
  logic [319:0] edge_data;
  logic [3:0]   edge_read_valid;
  logic [3:0]   edge_read_ready;
  logic [15:0]  edge_read_ref;
  logic [7:0]   edge_read_plane;
  logic [47:0]  edge_read_row;
  logic [35:0]  edge_read_col;
  logic [11:0]  edge_read_offset;
  logic [3:0]   edge_read_long;
  logic [3:0]   edge_beat_valid;
  logic [3:0]   spare_wanted;
  logic [79:0]  spare_data;
  logic [3:0]   store_idle;
  logic         reads_none;

  rfe_reset_pipe #(.STAGES(1)) u_reset_top (.clk(clk), .rst_n_in(rst_n), .rst_n_out(core_rst_n));

  rfe_lite_regs #(.LANE_QUEUE_DEPTH(LANE_QUEUE_DEPTH), .LANES(4)) u_regs (
    .clk(clk), .lite_clk(lite_clk), .lite_rst_n(lite_rst_n), .scan_en(1'b0),
    .lite_awvalid(lite_awvalid), .lite_awready(lite_awready), .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid), .lite_wready(lite_wready), .lite_wdata(lite_wdata), .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid), .lite_bready(lite_bready), .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid), .lite_arready(lite_arready), .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid), .lite_rready(lite_rready), .lite_rdata(lite_rdata), .lite_rresp(lite_rresp),
    .reg_rst_n(reg_rst_n), .enable(enable), .luma_stride(luma_stride), .chroma_stride(chroma_stride),
    .cb_offset(cb_offset), .cr_offset(cr_offset), .ref_base(ref_base),
    .core_rst_n(core_rst_n), .engine_idle(engine_idle), .axi_error_event(axi_error_event),
    .bad_plane_event(bad_plane_event), .hold(hold), .ctl_clear(ctl_clear),
    .bounds_valid(bounds_valid), .bounds_write(bounds_write), .bounds_y(bounds_y),
    .bounds_entry(bounds_entry), .bounds_wdata(bounds_wdata), .bounds_done(bounds_done),
    .bounds_rdata(bounds_rdata)
  );

  rfe_bounds u_bounds (
    .clk(clk), .reg_rst_n(reg_rst_n), .read_valid(bounds_read), .read_entry(bounds_read_entry),
    .read_x(bounds_x), .read_y(bounds_y_data), .access_valid(bounds_valid), .access_write(bounds_write),
    .access_y(bounds_y), .access_entry(bounds_entry), .access_wdata(bounds_wdata),
    .access_claim(bounds_claim), .access_done(bounds_done), .access_rdata(bounds_rdata)
  );

  rfe_dispatch #(.LANE_QUEUE_DEPTH(LANE_QUEUE_DEPTH)) u_dispatch (
    .clk(clk), .rst_n(rst_n), .core_rst_n(core_rst_n), .scan_en(1'b0), .lanes_released(&lane_rst_n),
    .enable(enable), .hold(hold), .bounds_claim(bounds_claim), .req_valid(req_valid), .req_ready(req_ready),
    .req_data(req_data), .bounds_read(bounds_read), .bounds_entry(bounds_read_entry), .bounds_x(bounds_x),
    .bounds_y(bounds_y_data), .disp_valid(disp_valid), .disp_data(disp_data), .disp_credit(disp_credit),
    .credits_full(credits_full)
  );

  rfe_axi_read u_axi (
    .clk(clk), .rst_n(rst_n), .core_rst_n(core_rst_n), .scan_en(1'b0),
    .ref_base(ref_base), .cb_offset(cb_offset), .cr_offset(cr_offset),
    .luma_stride(luma_stride), .chroma_stride(chroma_stride),
    .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_ref(miss_ref), .miss_plane(miss_plane),
    .miss_col(miss_col), .miss_row(miss_row), .miss_slot(miss_slot),
    .edge_read_valid(edge_read_valid), .edge_read_ready(edge_read_ready), .edge_read_ref(edge_read_ref),
    .edge_read_plane(edge_read_plane), .edge_read_col(edge_read_col), .edge_read_row(edge_read_row),
    .edge_read_offset(edge_read_offset), .edge_read_long(edge_read_long),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen),
    .axi_arid(axi_arid), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rid(axi_rid), .axi_rresp(axi_rresp),
    .fill_valid(fill_valid), .fill_slot(fill_slot), .fill_beat(fill_beat), .fill_data(fill_data),
    .edge_beat_valid(edge_beat_valid), .spare_wanted(spare_wanted), .spare_data(spare_data),
    .reads_none(reads_none), .axi_error_event(axi_error_event)
  );

  assign engine_idle = credits_full & (&ctl_idle) & (&store_idle) & reads_none;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rfe_reset_pipe #(.STAGES(2)) u_reset_lane (.clk(clk), .rst_n_in(core_rst_n), .rst_n_out(lane_rst_n[lane]));

    rfe_edge_store u_edge_store (
      .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .ctl_clear(ctl_clear),
      .edge_req_valid(edge_req_valid[lane]), .edge_req_ready(edge_req_ready[lane]),
      .edge_req_ref(edge_req_ref[4*lane +: 4]), .edge_req_plane(edge_req_plane[2*lane +: 2]),
      .edge_req_side(edge_req_side[2*lane +: 2]), .edge_req_fixed(edge_req_fixed[14*lane +: 14]),
      .edge_req_start(edge_req_start[14*lane +: 14]), .edge_req_words(edge_req_words[3*lane +: 3]),
      .edge_req_low(edge_req_low[14*lane +: 14]), .edge_req_high(edge_req_high[14*lane +: 14]),
      .edge_data_valid(edge_data_valid[lane]), .edge_data(edge_data[80*lane +: 80]),
      .read_valid(edge_read_valid[lane]), .read_ready(edge_read_ready[lane]),
      .read_ref(edge_read_ref[4*lane +: 4]), .read_plane(edge_read_plane[2*lane +: 2]),
      .read_row(edge_read_row[12*lane +: 12]), .read_col(edge_read_col[9*lane +: 9]),
      .read_offset(edge_read_offset[3*lane +: 3]), .read_long(edge_read_long[lane]),
      .beat_valid(edge_beat_valid[lane]), .beat_data(fill_data), .spare_wanted(spare_wanted[lane]),
      .spare_data(spare_data), .idle(store_idle[lane])
    );
  end

  // Test picture and address map
  logic [31:0] model_ref_base [16];
  logic [31:0] model_cb_offset;
  logic [31:0] model_cr_offset;
  logic [15:0] model_luma_stride;
  logic [15:0] model_chroma_stride;

  function automatic logic [15:0] container(input logic [39:0] address);
    logic [31:0] h;
    h = 32'((64'(address >> 1) * 64'd2654435761) & 64'hFFFF_FFFF);
    return {h[31:22], h[5:0]};
  endfunction

  function automatic logic [9:0] sample_at(input int ref_slot, input int plane, input int x, input int y);
    logic [31:0] block;
    logic [31:0] offset;
    logic [15:0] stride;
    logic [39:0] address;
    offset = (plane == 1) ? model_cb_offset : (plane == 2) ? model_cr_offset : 32'd0;
    stride = (plane == 0) ? model_luma_stride : model_chroma_stride;
    block = model_ref_base[ref_slot] + offset + 32'(y >> 2) * 32'(stride) + 32'(x >> 5);
    address = {block, 8'd0} + 40'(64 * (y & 3) + 2 * (x & 31));
    return container(address)[15:6];
  endfunction

  function automatic logic [39:0] line_address(input int ref_slot, input int plane, input int col, input int row);
    logic [31:0] block;
    logic [31:0] offset;
    logic [15:0] stride;
    offset = (plane == 1) ? model_cb_offset : (plane == 2) ? model_cr_offset : 32'd0;
    stride = (plane == 0) ? model_luma_stride : model_chroma_stride;
    block = model_ref_base[ref_slot] + offset + 32'(row) * 32'(stride) + 32'(col);
    return {block, 8'd0};
  endfunction

  // Memory: in order per ID, IDs interleaved at random, random latency
  typedef struct {
    logic [39:0] address;
    int          beats;
    logic [3:0]  id;
    int          ready_cycle;
  } read_t;

  read_t pending [16][$];
  int    outstanding = 0;
  int    most_outstanding = 0;
  int    error_beat_every = 0;
  int    error_beats_sent = 0;
  read_t ar_log [16][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        pending[id].delete();
      end
      outstanding = 0;
      axi_arready <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_t read;
        read.address = axi_araddr;
        read.beats = int'(axi_arlen) + 1;
        read.id = axi_arid;
        read.ready_cycle = cycle + 20 + ($urandom % 40);
        pending[axi_arid].push_back(read);
        ar_log[axi_arid].push_back(read);
        outstanding++;
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
      end
      axi_arready <= ($urandom % 4) != 0;
    end
  end

  int beat_index [16];
  int current_id = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      current_id = -1;
      for (int id = 0; id < 16; id++) begin
        beat_index[id] = 0;
      end
    end else begin
      axi_rvalid <= 1'b0;
      if (current_id < 0 || ($urandom % 3) == 0) begin
        int start;
        start = $urandom % 16;
        current_id = -1;
        for (int step = 0; step < 16; step++) begin
          int id;
          id = (start + step) % 16;
          if (current_id < 0 && pending[id].size() > 0 && pending[id][0].ready_cycle <= cycle) begin
            current_id = id;
          end
        end
      end
      if (current_id >= 0 && pending[current_id].size() > 0 && ($urandom % 5) != 0) begin
        read_t read;
        read = pending[current_id][0];
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(current_id);
        axi_rresp <= 2'b00;
        if (error_beat_every > 0 && ($urandom % error_beat_every) == 0) begin
          axi_rresp <= 2'b10;
          error_beats_sent++;
        end
        for (int sample = 0; sample < 16; sample++) begin
          axi_rdata[16*sample +: 16] <= container(read.address + 40'(32 * beat_index[current_id] + 2 * sample));
        end
        beat_index[current_id]++;
        if (beat_index[current_id] == read.beats) begin
          beat_index[current_id] = 0;
          void'(pending[current_id].pop_front());
          outstanding--;
          current_id = -1;
        end
      end else if (current_id >= 0 && pending[current_id].size() == 0) begin
        current_id = -1;
      end
    end
  end

  // Lanes: return credits after a random stay in the queue
  int lane_queued [4] = '{0, 0, 0, 0};
  int lane_most [4] = '{0, 0, 0, 0};
  int credit_delay [4][$];
  int dispatched [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      disp_credit[lane] <= 1'b0;
      if (!lane_rst_n[lane]) begin
        lane_queued[lane] = 0;
        credit_delay[lane].delete();
      end else begin
        if (disp_valid[lane]) begin
          lane_queued[lane]++;
          dispatched[lane]++;
          credit_delay[lane].push_back(cycle + 2 + ($urandom % 30));
          if (lane_queued[lane] > lane_most[lane]) begin
            lane_most[lane] = lane_queued[lane];
          end
        end
        if (credit_delay[lane].size() > 0 && credit_delay[lane][0] <= cycle) begin
          void'(credit_delay[lane].pop_front());
          lane_queued[lane]--;
          disp_credit[lane] <= 1'b1;
        end
      end
    end
  end

  // Register access tasks
  int last_w_cycle;
  int last_b_cycle;

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    @(posedge lite_clk);
    #10;
    lite_awvalid = 1'b1;
    lite_awaddr = address;
    lite_wvalid = 1'b1;
    lite_wdata = data;
    lite_wstrb = strobe;
    lite_bready = 1'b1;
    fork
      begin
        do @(posedge lite_clk); while (!lite_awready);
        #10;
        lite_awvalid = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (!lite_wready);
        last_w_cycle = cycle;
        #10;
        lite_wvalid = 1'b0;
      end
    join
    while (!lite_bvalid) @(posedge lite_clk);
    @(posedge lite_clk);
    last_b_cycle = cycle;
    #10;
    lite_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    #10;
    lite_arvalid = 1'b1;
    lite_araddr = address;
    lite_rready = 1'b1;
    do @(posedge lite_clk); while (!lite_arready);
    #10;
    lite_arvalid = 1'b0;
    while (!lite_rvalid) @(posedge lite_clk);
    data = lite_rdata;
    @(posedge lite_clk);
    #10;
    lite_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    lite_read(address, value);
    check(value === expected, $sformatf("%s: read %08h, expected %08h", what, value, expected));
  endtask

  // Bounds table model: value before and after the write in flight
  logic [27:0] table_x [64];
  logic [27:0] table_y [64];
  logic [27:0] table_x_old [64];
  logic [27:0] table_y_old [64];
  logic [27:0] table_x_new [64];
  logic [27:0] table_y_new [64];
  int          window_start [64];
  int          window_end [64];

  task automatic write_bounds(input int entry, input logic [13:0] minimum, input logic [13:0] maximum, input bit y);
    logic [27:0] value;
    value = {maximum, minimum};
    table_x_old[entry] = table_x[entry];
    table_y_old[entry] = table_y[entry];
    table_x_new[entry] = table_x[entry];
    table_y_new[entry] = table_y[entry];
    if (y) begin
      table_y_new[entry] = value;
    end else begin
      table_x_new[entry] = value;
    end
    window_start[entry] = cycle;
    window_end[entry] = 1 << 30;
    lite_write(12'h800 + 12'(8 * entry) + (y ? 12'd4 : 12'd0), {2'b11, maximum, 2'b11, minimum}, 4'b0001);
    window_end[entry] = last_b_cycle;
    if (y) begin
      table_y[entry] = value;
    end else begin
      table_x[entry] = value;
    end
  endtask

  // Requests: check bounds and the cycle of disp_valid
  int accept_cycle [$];
  logic [95:0] accepted [$];
  int requests_checked = 0;
  bit request_stream = 1'b0;

  always @(posedge clk) begin
    if (req_valid && req_ready && rst_n) begin
      accept_cycle.push_back(cycle);
      accepted.push_back(req_data);
    end
    if (|disp_valid) begin
      int at;
      logic [95:0] request;
      int entry;
      logic [27:0] x_value;
      logic [27:0] y_value;
      bit x_ok;
      bit y_ok;
      at = accept_cycle.pop_front();
      request = accepted.pop_front();
      entry = int'(request[77:72]);
      x_value = disp_data[request[79]][123:96];
      y_value = disp_data[request[79]][151:124];
      check(cycle - at == 3, $sformatf("disp_valid %0d cycles after acceptance", cycle - at));
      check(disp_data[request[79]][95:0] == (request & ~(96'hF << 80) & ~(96'h3F << 72)), "dispatched request differs from the accepted one");
      check(disp_valid == 4'(1 << request[79:78]), $sformatf("lane select %b for tile_col %0d", disp_valid, request[83:78]));
      if (at >= window_start[entry] && at <= window_end[entry]) begin
        x_ok = x_value == table_x_old[entry] || x_value == table_x_new[entry];
        y_ok = y_value == table_y_old[entry] || y_value == table_y_new[entry];
      end else begin
        x_ok = x_value == table_x[entry];
        y_ok = y_value == table_y[entry];
      end
      check(x_ok && y_ok, $sformatf("entry %0d bounds %07h %07h at cycle %0d", entry, x_value, y_value, at));
      requests_checked++;
    end
  end

  always @(posedge clk) begin
    if (request_stream && (!req_valid || req_ready)) begin
      #10;
      req_valid = 1'b1;
      req_data = {$urandom, $urandom, $urandom};
    end else if (!request_stream && req_valid && req_ready) begin
      #10;
      req_valid = 1'b0;
    end
  end

  // Lane miss ports
  typedef struct {
    logic [5:0]  slot;
    logic [39:0] address;
  } miss_t;

  miss_t miss_expected [4][$];
  int    misses_left [4] = '{0, 0, 0, 0};
  int    fills_checked = 0;
  int    fill_errors = 0;
  int    fill_beat_next [4] = '{0, 0, 0, 0};
  logic [5:0] slot_next [4] = '{6'd0, 6'd0, 6'd0, 6'd0};

  task automatic next_miss(input int lane);
    int ref_slot;
    int plane;
    int col;
    int row;
    ref_slot = $urandom % 16;
    plane = $urandom % 3;
    col = $urandom % 512;
    row = $urandom % 4096;
    miss_ref[4*lane +: 4] = 4'(ref_slot);
    miss_plane[2*lane +: 2] = 2'(plane);
    miss_col[9*lane +: 9] = 9'(col);
    miss_row[12*lane +: 12] = 12'(row);
    miss_slot[6*lane +: 6] = slot_next[lane];
    miss_expected[lane].push_back('{slot_next[lane], line_address(ref_slot, plane, col, row)});
    slot_next[lane] = slot_next[lane] + 6'd7;
  endtask

  always @(posedge clk) begin
    logic [3:0] taken;
    taken = miss_valid & miss_ready;
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane]) begin
        misses_left[lane]--;
        if (misses_left[lane] > 0) begin
          next_miss(lane);
        end else begin
          miss_valid[lane] = 1'b0;
        end
      end else if (!miss_valid[lane] && misses_left[lane] > 0) begin
        next_miss(lane);
        miss_valid[lane] = 1'b1;
      end
    end
  end

  // Check each fill beat against the miss order of its lane
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fill_valid[lane]) begin
        miss_t miss;
        bit good;
        good = miss_expected[lane].size() > 0;
        if (good) begin
          miss = miss_expected[lane][0];
          good = fill_slot[6*lane +: 6] == miss.slot && int'(fill_beat[3*lane +: 3]) == fill_beat_next[lane];
          for (int sample = 0; sample < 16; sample++) begin
            if (fill_data[16*sample +: 16] != {container(miss.address + 40'(32 * fill_beat_next[lane] + 2 * sample))[15:6], 6'd0}) begin
              good = 1'b0;
            end
          end
        end
        if (!good) begin
          fill_errors++;
          if (fill_errors < 5) begin
            $display("FAIL cycle %0d: lane %0d fill slot %0d beat %0d", cycle, lane, fill_slot[6*lane +: 6], fill_beat[3*lane +: 3]);
          end
        end
        fills_checked++;
        fill_beat_next[lane]++;
        if (fill_beat_next[lane] == 8) begin
          fill_beat_next[lane] = 0;
          if (miss_expected[lane].size() > 0) begin
            void'(miss_expected[lane].pop_front());
          end
        end
      end
    end
  end

  // Edge requests and their words
  typedef struct {
    int ref_slot;
    int plane;
    int side;
    int fixed;
    int start;
    int words;
    int low;
    int high;
  } edge_t;

  edge_t edge_expected [4][$];
  int    edge_word_next [4] = '{0, 0, 0, 0};
  int    edge_words_checked = 0;
  int    edge_errors = 0;
  int    edge_accept_cycle [4];
  int    edge_first_latency [4];

  task automatic edge_request(input int lane, input edge_t request);
    @(posedge clk);
    #10;
    edge_req_valid[lane] = 1'b1;
    edge_req_ref[4*lane +: 4] = 4'(request.ref_slot);
    edge_req_plane[2*lane +: 2] = 2'(request.plane);
    edge_req_side[2*lane +: 2] = 2'(request.side);
    edge_req_fixed[14*lane +: 14] = 14'(request.fixed);
    edge_req_start[14*lane +: 14] = 14'(request.start);
    edge_req_words[3*lane +: 3] = 3'(request.words);
    edge_req_low[14*lane +: 14] = 14'(request.low);
    edge_req_high[14*lane +: 14] = 14'(request.high);
    edge_expected[lane].push_back(request);
    do @(posedge clk); while (!edge_req_ready[lane]);
    edge_accept_cycle[lane] = cycle;
    edge_first_latency[lane] = -1;
    #10;
    edge_req_valid[lane] = 1'b0;
    while (edge_expected[lane].size() > 0) @(posedge clk);
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (edge_data_valid[lane]) begin
        edge_t request;
        bit good;
        good = edge_expected[lane].size() > 0;
        if (good) begin
          request = edge_expected[lane][0];
          if (edge_word_next[lane] == 0) begin
            edge_first_latency[lane] = cycle - edge_accept_cycle[lane];
          end
          for (int sample = 0; sample < 8; sample++) begin
            int along;
            logic [9:0] expected;
            along = request.start + 8 * edge_word_next[lane] + sample;
            if (request.side < 2) begin
              expected = sample_at(request.ref_slot, request.plane, along, request.fixed);
            end else if (along < request.low || along > request.high) begin
              continue;
            end else begin
              expected = sample_at(request.ref_slot, request.plane, request.fixed, along);
            end
            if (edge_data[80*lane + 10*sample +: 10] != expected) begin
              good = 1'b0;
            end
          end
        end
        if (!good) begin
          edge_errors++;
          if (edge_errors < 5) begin
            $display("FAIL cycle %0d: lane %0d edge word %0d", cycle, lane, edge_word_next[lane]);
          end
        end
        edge_words_checked++;
        edge_word_next[lane]++;
        if (good && edge_word_next[lane] == request.words) begin
          edge_word_next[lane] = 0;
          void'(edge_expected[lane].pop_front());
        end
      end
    end
  end

  // Count reads issued by the edge stores
  int edge_reads = 0;
  always @(posedge clk) begin
    if (axi_arvalid && axi_arready && axi_arid[2]) begin
      edge_reads++;
    end
  end

  // Count clear pulses
  int clear_pulses = 0;
  int clear_cycle = 0;
  always @(posedge clk) begin
    if (ctl_clear) begin
      clear_pulses++;
      clear_cycle = cycle;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic configure_memory();
    model_luma_stride = 16'd40;
    model_chroma_stride = 16'd20;
    model_cb_offset = 32'h0001_0000;
    model_cr_offset = 32'h0002_0000;
    lite_write(12'h010, 32'(model_luma_stride));
    lite_write(12'h014, 32'(model_chroma_stride));
    lite_write(12'h018, model_cb_offset);
    lite_write(12'h01C, model_cr_offset);
    for (int n = 0; n < 16; n++) begin
      model_ref_base[n] = 32'h0010_0000 * 32'(n + 1) + 32'(n * 77);
      lite_write(12'h040 + 12'(4 * n), model_ref_base[n]);
    end
  endtask

  initial begin
    logic [31:0] value;
    int start_cycle;
    int clears_before;
    int idle_cycle;
    edge_t request;

    // Reset both domains
    $display("reset");
    for (int entry = 0; entry < 64; entry++) begin
      window_start[entry] = 0;
      window_end[entry] = -1;
      table_x[entry] = '0;
      table_y[entry] = '0;
    end
    wait_cycles(20);
    rst_n = 1'b1;
    @(posedge lite_clk);
    #10;
    lite_rst_n = 1'b1;

    // Flush after the register reset
    $display("flush after register reset");
    wait_cycles(2);
    check(hold, "req_ready hold while flushing");
    wait_cycles(20);
    check(clear_pulses == 1, $sformatf("%0d clear pulses after the register reset", clear_pulses));
    check(!req_ready, "req_ready low while CTRL.enable is clear");

    // Register map
    $display("registers");
    expect_register(12'h004, 32'h0, "STATUS after the flush");
    expect_register(12'h008, 32'h0000_0400 | 32'(LANE_QUEUE_DEPTH), "PARAM");
    lite_write(12'h010, 32'hDEAD_1234);
    expect_register(12'h010, 32'h0000_1234, "LUMA_STRIDE");
    lite_write(12'h018, 32'h1122_3344);
    lite_write(12'h018, 32'hAABB_CCDD, 4'b0101);
    expect_register(12'h018, 32'h11BB_33DD, "CB_OFFSET byte strobes");
    for (int n = 0; n < 16; n++) begin
      lite_write(12'h040 + 12'(4 * n), 32'h0100_0000 * 32'(n) + 32'h55);
    end
    for (int n = 0; n < 16; n++) begin
      expect_register(12'h040 + 12'(4 * n), 32'h0100_0000 * 32'(n) + 32'h55, $sformatf("REF_BASE[%0d]", n));
    end
    lite_write(12'h100, 32'hFFFF_FFFF);
    expect_register(12'h100, 32'h0, "unlisted address");
    lite_write(12'h000, 32'h1);
    expect_register(12'h000, 32'h1, "CTRL.enable");
    wait_cycles(4);
    check(req_ready, "req_ready with enable set");

    // Bounds table, then requests against bounds writes and read-backs
    $display("bounds table");
    for (int entry = 0; entry < 64; entry++) begin
      write_bounds(entry, 14'(entry * 3), 14'(entry * 100 + 7), 1'b0);
      write_bounds(entry, 14'(entry * 5), 14'(entry * 90 + 3), 1'b1);
    end
    expect_register(12'h800 + 12'(8 * 9), {2'b00, 14'(9 * 100 + 7), 2'b00, 14'(9 * 3)}, "BOUNDS_X[9]");
    expect_register(12'h804 + 12'(8 * 63), {2'b00, 14'(63 * 90 + 3), 2'b00, 14'(63 * 5)}, "BOUNDS_Y[63]");

    $display("bounds writes and read-backs against a request stream");
    request_stream = 1'b1;
    start_cycle = cycle;
    for (int round = 0; round < 60; round++) begin
      int entry;
      entry = $urandom % 64;
      if (round % 3 == 2) begin
        lite_read(12'h800 + 12'(8 * entry), value);
        check(value == {2'b00, table_x[entry][27:14], 2'b00, table_x[entry][13:0]}, $sformatf("BOUNDS_X[%0d] read-back %08h", entry, value));
      end else begin
        write_bounds(entry, 14'($urandom), 14'($urandom), 1'($urandom));
      end
    end
    request_stream = 1'b0;
    wait_cycles(40);
    check(requests_checked > (cycle - start_cycle) / 3, $sformatf("%0d requests dispatched in %0d cycles", requests_checked, cycle - start_cycle));
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_most[lane] <= LANE_QUEUE_DEPTH, $sformatf("lane %0d held %0d requests", lane, lane_most[lane]));
    end
    check(accept_cycle.size() == 0, "every accepted request dispatched");

    // Invalidate waits for a busy lane
    $display("invalidate with a busy lane");
    ctl_idle[2] = 1'b0;
    clears_before = clear_pulses;
    fork
      lite_write(12'h000, 32'h3);
      begin
        wait_cycles(60);
        check(clear_pulses == clears_before, "no clear while a lane is busy");
        check(!lite_bvalid, "no B response while a lane is busy");
        check(!req_ready, "req_ready held during the invalidate");
        ctl_idle[2] = 1'b1;
        idle_cycle = cycle;
      end
    join
    check(last_b_cycle > idle_cycle, $sformatf("B response at %0d after the lane went idle at %0d", last_b_cycle, idle_cycle));
    check(clear_pulses == clears_before + 1, "one clear for the invalidate");
    check(clear_cycle < last_b_cycle, $sformatf("clear at %0d before the B response at %0d", clear_cycle, last_b_cycle));
    expect_register(12'h004, 32'h0, "STATUS after the invalidate");
    wait_cycles(4);
    check(req_ready, "req_ready after the invalidate");

    // Line reads of four lanes against an out-of-order memory
    $display("line reads");
    configure_memory();
    for (int lane = 0; lane < 4; lane++) begin
      misses_left[lane] = 40;
    end
    wait (misses_left[0] == 0 && misses_left[1] == 0 && misses_left[2] == 0 && misses_left[3] == 0);
    wait (reads_none);
    wait_cycles(10);
    check(fill_errors == 0, $sformatf("%0d bad fill beats of %0d", fill_errors, fills_checked));
    check(fills_checked == 4 * 40 * 8, $sformatf("%0d fill beats", fills_checked));
    check(most_outstanding <= 16, $sformatf("%0d reads outstanding at most", most_outstanding));
    check(most_outstanding >= 8, $sformatf("only %0d reads outstanding at most", most_outstanding));
    check(axi_rready, "axi_rready high");
    for (int lane = 0; lane < 4; lane++) begin
      check(miss_expected[lane].size() == 0, $sformatf("lane %0d fills complete", lane));
    end

    // Edge words
    $display("edge store words");
    request = '{ref_slot: 3, plane: 0, side: 0, fixed: 130, start: 64, words: 4, low: 0, high: 16383};
    edge_request(0, request);
    check(edge_reads == 1, $sformatf("%0d reads for a 4-word row request in one 32-sample group", edge_reads));
    edge_request(0, request);
    check(edge_reads == 1, "no read for a repeated row request");
    check(edge_first_latency[0] == 2, $sformatf("edge hit: first word %0d cycles after acceptance", edge_first_latency[0]));
    request = '{ref_slot: 3, plane: 0, side: 0, fixed: 130, start: 120, words: 4, low: 0, high: 16383};
    edge_request(0, request);
    check(edge_reads == 3, $sformatf("%0d reads after a request across a segment", edge_reads));
    request = '{ref_slot: 5, plane: 1, side: 2, fixed: 37, start: 16, words: 3, low: 0, high: 16383};
    edge_request(1, request);
    check(edge_reads == 3 + 24, $sformatf("%0d reads after a 3-word column request", edge_reads));
    edge_request(1, request);
    check(edge_reads == 3 + 24, "no read for a repeated column request");
    request = '{ref_slot: 5, plane: 2, side: 3, fixed: 1001, start: 120, words: 4, low: 0, high: 16383};
    edge_request(2, request);
    request = '{ref_slot: 6, plane: 1, side: 1, fixed: 63, start: 8, words: 2, low: 0, high: 16383};
    edge_request(3, request);

    // Take over a segment: same index, other tag
    request = '{ref_slot: 3, plane: 0, side: 0, fixed: 258, start: 64, words: 4, low: 0, high: 16383};
    edge_request(0, request);
    request = '{ref_slot: 3, plane: 0, side: 0, fixed: 130, start: 64, words: 4, low: 0, high: 16383};
    value = 32'(edge_reads);
    edge_request(0, request);
    check(edge_reads == int'(value) + 1, "a taken-over segment is read again");

    // Column words that cross the tile are read only inside it and never kept
    request = '{ref_slot: 7, plane: 0, side: 2, fixed: 500, start: 200, words: 3, low: 203, high: 220};
    value = 32'(edge_reads);
    edge_request(2, request);
    check(edge_reads == int'(value) + 18, $sformatf("%0d reads for 18 rows inside the tile", edge_reads - int'(value)));
    edge_request(2, request);
    check(edge_reads == int'(value) + 36, "crossing words are read again");
    request = '{ref_slot: 7, plane: 0, side: 2, fixed: 500, start: 200, words: 3, low: 200, high: 223};
    edge_request(2, request);
    check(edge_reads == int'(value) + 60, "whole words after crossing ones are read whole");
    edge_request(2, request);
    check(edge_reads == int'(value) + 60, "whole words are kept");
    check(edge_first_latency[2] == 2, $sformatf("column edge hit: first word %0d cycles after acceptance", edge_first_latency[2]));

    // Four stores at once, with line reads in flight
    $display("edge stores and line reads together");
    for (int lane = 0; lane < 4; lane++) begin
      misses_left[lane] = 10;
    end
    for (int round = 0; round < 12; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        automatic int l = lane;
        automatic edge_t r;
        r.ref_slot = $urandom % 16;
        r.plane = $urandom % 3;
        r.side = $urandom % 4;
        r.fixed = $urandom % 2000;
        r.words = 1 + ($urandom % 4);
        r.start = 8 * ($urandom % 200);
        r.low = r.start + int'($urandom % 8);
        r.high = r.start + 8 * r.words - 1 - int'($urandom % 8);
        if (r.high < r.low) begin
          r.high = r.low;
        end
        fork
          edge_request(l, r);
        join_none
      end
      wait fork;
    end
    wait (reads_none);
    wait_cycles(10);
    check(edge_errors == 0, $sformatf("%0d bad edge words of %0d", edge_errors, edge_words_checked));
    check(fill_errors == 0, $sformatf("%0d bad fill beats after the mixed run", fill_errors));

    // Clear empties the stores
    $display("clear empties the edge stores");
    request = '{ref_slot: 5, plane: 1, side: 2, fixed: 37, start: 16, words: 1, low: 0, high: 16383};
    edge_request(1, request);
    value = 32'(edge_reads);
    lite_write(12'h000, 32'h3);
    edge_request(1, request);
    check(edge_reads == int'(value) + 8, "a cleared store reads the column again");
    check(edge_errors == 0, $sformatf("%0d bad edge words of %0d", edge_errors, edge_words_checked));

    // Error responses set STATUS.axi_error
    $display("error response");
    error_beat_every = 2;
    misses_left[0] = 3;
    wait (misses_left[0] == 0);
    wait (reads_none);
    error_beat_every = 0;
    check(error_beats_sent > 0, "memory sent error beats");
    lite_read(12'h004, value);
    check(value[8], $sformatf("STATUS.axi_error after error beats (STATUS %08h)", value));
    lite_write(12'h004, 32'h100);
    expect_register(12'h004, 32'h0, "STATUS.axi_error cleared");
    check(fill_errors == 0, "error beats carry their data");

    // Core reset keeps the configuration
    $display("core reset");
    @(posedge clk);
    #10;
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #10;
    check(!req_ready && !axi_arvalid && !axi_rready, "ready and valid low in core reset");
    wait_cycles(16);
    #10;
    rst_n = 1'b1;
    start_cycle = cycle;
    do begin
      @(posedge clk);
      #10;
    end while (!req_ready);
    check(cycle - start_cycle == 4, $sformatf("req_ready %0d cycles after rst_n rose", cycle - start_cycle));
    expect_register(12'h040 + 12'(4 * 7), model_ref_base[7], "REF_BASE kept over a core reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * HALF_PERIOD * 400000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
