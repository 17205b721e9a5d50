// Daventry-RFE top-level testbench

`timescale 1ns / 1ps

module rfe_tb;
  import rfe_tb_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic lite_clk = 0;
  bit lite_edge = 0;
  logic rst_n = 0;
  logic lite_rst_n = 0;

  // Request port
  logic req_valid = 0;
  logic req_ready;
  logic [95:0] req_data = '0;

  // AXI4 read port
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [3:0] axi_arid;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // Row ports
  logic [3:0] row_valid;
  logic [3:0] row_ready = '0;
  logic [959:0] row_data;
  logic [47:0] row_tag;
  logic [3:0] row_last;

  // AXI4-Lite port
  logic lite_awvalid = 0;
  logic lite_awready;
  logic [11:0] lite_awaddr = '0;
  logic lite_wvalid = 0;
  logic lite_wready;
  logic [31:0] lite_wdata = '0;
  logic [3:0] lite_wstrb = '0;
  logic lite_bvalid;
  logic lite_bready = 0;
  logic [1:0] lite_bresp;
  logic lite_arvalid = 0;
  logic lite_arready;
  logic [11:0] lite_araddr = '0;
  logic lite_rvalid;
  logic lite_rready = 0;
  logic [31:0] lite_rdata;
  logic [1:0] lite_rresp;

  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .row_tag(row_tag),
    .row_last(row_last),
    .lite_awvalid(lite_awvalid),
    .lite_awready(lite_awready),
    .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid),
    .lite_wready(lite_wready),
    .lite_wdata(lite_wdata),
    .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid),
    .lite_bready(lite_bready),
    .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid),
    .lite_arready(lite_arready),
    .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid),
    .lite_rready(lite_rready),
    .lite_rdata(lite_rdata),
    .lite_rresp(lite_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.909;
  int seed = 1;
  int memory_latency = 100;
  int memory_depth = 16;
  int watchdog_cycles = 400000;
  int superblocks = 4;

  // Memory model controls
  int ar_stall_permille = 0;
  int r_stall_permille = 0;
  int error_permille = 0;
  int generation = 0;
  bit interleave = 0;
  int memory_outstanding;
  longint memory_beats;
  longint memory_error_beats;

  rfe_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .latency(memory_latency),
    .max_outstanding(memory_depth),
    .ar_stall_permille(ar_stall_permille),
    .r_stall_permille(r_stall_permille),
    .error_permille(error_permille),
    .generation(generation),
    .interleave(interleave),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arid(axi_arid),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rid(axi_rid),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .outstanding(memory_outstanding),
    .beats(memory_beats),
    .error_beats(memory_error_beats)
  );

  // Generate clk and lite_clk from one process so that both rise in the same step
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      lite_edge = 1;
      clk = 1;
      lite_clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      #((period_ps - high_ps) * 1ps);
      lite_edge = 0;
      clk = 1;
      lite_clk = 0;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  // Bench state

  longint cycle = 0;
  int errors = 0;
  int error_lines = 20;
  string first_error = "";

  // Reset drivers and arming
  int core_reset_remaining = 15;
  int lite_reset_remaining = 7;
  bit core_armed = 0;
  bit lite_armed = 0;
  int core_low_samples = 0;
  int lite_low_samples = 0;
  int core_high_samples = 0;
  logic [3:0] rows_at_reset_edge = '0;
  longint core_resets = 0;
  longint lite_resets = 0;
  bit scramble = 0;

  // Shadow of the configuration
  layout_t layout_shadow;
  bit layout_known = 0;
  bit enable_shadow = 0;
  longint enable_cleared_cycle = 0;
  longint configuration_cleared_cycle = -100;
  logic [55:0] bounds_now [64];
  logic [55:0] bounds_next [64];
  bit bounds_written [64];
  bit bounds_pending [64];
  logic [31:0] register_shadow [int];
  bit invalidate_pending = 0;
  longint invalidate_w_cycle = 0;
  bit invalidate_bvalid_seen = 0;
  longint invalidate_bvalid_cycle = -1;
  longint invalidate_b_cycle = -1;
  int generation_after_invalidate = -1;
  int invalidate_count = 0;

  // Scoreboard
  expected_request lane_queue [4][$];
  int serial = 0;
  longint requests_accepted = 0;
  longint rows_checked = 0;
  longint rows_data_checked = 0;
  longint rows_open = 0;
  longint last_row_cycle = 0;
  longint first_accept_cycle = -1;
  longint last_progress_cycle = 0;
  longint rows_promised = 0;
  longint rows_flushed = 0;
  longint last_accept_cycle = 0;
  longint minimum_rows = -1;
  int hit_latency_max = -1;
  int edge_latency_max = -1;
  int hit_latency_count = 0;
  int edge_latency_count = 0;
  int held_count = 0;
  logic [3:0] row_valid_q = '0;
  logic [3:0] row_ready_q = '0;
  logic [959:0] row_data_q;
  logic [47:0] row_tag_q;
  logic [3:0] row_last_q;

  // AXI read monitor
  longint reads_issued = 0;
  longint line_reads = 0;
  longint reads_unchecked = 0;
  longint read_last_cycle [logic [39:0]];
  bit ar_pending_q = 0;
  logic [39:0] araddr_q;
  logic [7:0] arlen_q;
  logic [3:0] arid_q;
  bit check_reads = 1;
  bit trace = 0;

  // Request driver
  typedef struct {
    logic [95:0] data;
    int kind;
  } pending_t;
  pending_t pending [$];
  bit request_gate = 1;
  int request_gap_permille = 0;
  int tag_counter = 0;

  // Row ready driver
  int row_ready_mode = 0;
  int row_ready_permille = 1000;
  int spell_left [4] = '{0, 0, 0, 0};
  bit spell_high [4] = '{1, 1, 1, 1};

  // AXI4-Lite master
  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int w_lag;
    int ready_lag;
    int b_hold;
  } lite_op_t;
  lite_op_t lite_ops [$];
  lite_op_t lite_op;
  bit lite_active = 0;
  int lite_serial = 0;
  int lite_issued = 0;
  int lite_finished = 0;
  logic [31:0] lite_read_data [int];
  bit lite_aborted [int];
  longint lite_w_cycle [int];
  longint lite_b_cycle [int];
  longint lite_aw_cycle [int];
  longint lite_ar_cycle [int];
  int lite_aw_wait;
  int lite_w_wait;
  int lite_ready_wait;
  int lite_b_hold;
  bit lite_aw_done;
  bit lite_w_done;
  bit lite_ar_done;
  bit lite_b_done;
  bit lite_r_done;
  bit lite_bvalid_q = 0;
  bit lite_rvalid_q = 0;
  logic [31:0] lite_rdata_q;
  int lite_random_lag = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= error_lines)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int permille);
    return permille > 0 && ($urandom % 1000) < permille;
  endfunction

  function automatic int lanes_pending();
    int total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += lane_queue[lane].size();
    return total;
  endfunction

  // Configuration shadow

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    logic [31:0] old;
    if (address >= BOUNDS && address < BOUNDS + 12'd512) begin
      int entry = int'(address - BOUNDS) / 8;
      logic [55:0] next_value = bounds_now[entry];
      if (address[2])
        next_value[55:28] = {data[29:16], data[13:0]};
      else
        next_value[27:0] = {data[29:16], data[13:0]};
      bounds_next[entry] = next_value;
      bounds_pending[entry] = 1;
      return;
    end
    old = register_shadow.exists(int'(address)) ? register_shadow[int'(address)] : 32'd0;
    for (int b = 0; b < 4; b++)
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    case (address)
      CTRL: begin
        register_shadow[int'(CTRL)] = {31'd0, value[0]};
        if (strobe[0] && data[1]) begin
          invalidate_pending = 1;
          invalidate_w_cycle = cycle;
          invalidate_bvalid_seen = 0;
        end
        if (enable_shadow && !value[0])
          enable_cleared_cycle = cycle;
        enable_shadow = value[0];
      end
      LUMA_STRIDE: begin
        register_shadow[int'(address)] = value & 32'hFFFF;
        layout_shadow.luma_stride = value & 32'hFFFF;
      end
      CHROMA_STRIDE: begin
        register_shadow[int'(address)] = value & 32'hFFFF;
        layout_shadow.chroma_stride = value & 32'hFFFF;
      end
      CB_OFFSET: begin
        register_shadow[int'(address)] = value;
        layout_shadow.cb_offset = value;
      end
      CR_OFFSET: begin
        register_shadow[int'(address)] = value;
        layout_shadow.cr_offset = value;
      end
      default: begin
        if (address >= REF_BASE && address < REF_BASE + 12'h40 && address[1:0] == 0) begin
          register_shadow[int'(address)] = value;
          layout_shadow.ref_base[int'(address - REF_BASE) / 4] = value;
        end
      end
    endcase
  endfunction

  function automatic void commit_write(logic [11:0] address);
    if (address >= BOUNDS && address < BOUNDS + 12'd512) begin
      int entry = int'(address - BOUNDS) / 8;
      bounds_now[entry] = bounds_next[entry];
      bounds_pending[entry] = 0;
      bounds_written[entry] = 1;
    end
  endfunction

  function automatic void clear_configuration();
    configuration_cleared_cycle = cycle;
    register_shadow.delete();
    layout_shadow = '0;
    if (enable_shadow)
      enable_cleared_cycle = cycle;
    enable_shadow = 0;
    invalidate_pending = 0;
  endfunction

  // Monitor steps, called in this order at every clk edge

  function automatic void accept_request();
    expected_request e;
    request_t q = unpack_request(req_data);
    int entry = q.tile;
    e = new(req_data, pending[0].kind, serial, cycle);
    serial++;
    requests_accepted++;
    last_accept_cycle = cycle;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    if (!bounds_written[entry] && !bounds_pending[entry])
      fail($sformatf("bench error: request uses entry %0d, which was never written", entry));
    // Alternatives: old and new bounds inside a write's window, and both pictures inside an invalidate's
    for (int picture = 0; picture < 2; picture++) begin
      int picture_generation = picture == 0 ? generation : generation_after_invalidate;
      if (picture == 1 && !(invalidate_pending && generation_after_invalidate >= 0))
        break;
      e.add_alternative(bounds_now[entry], layout_shadow, picture_generation);
      if (bounds_pending[entry])
        e.add_alternative(bounds_next[entry], layout_shadow, picture_generation);
    end
    if (!enable_shadow && cycle > enable_cleared_cycle + 8)
      fail($sformatf("request tag %03h accepted while CTRL.enable is clear", q.tag));

    // A request taken just as a register reset acts reads with cleared registers
    if (cycle <= configuration_cleared_cycle + 8)
      e.open = 1;
    if (invalidate_pending && cycle > invalidate_w_cycle + 8)
      fail($sformatf("request tag %03h accepted %0d cycles after the invalidate's W transfer, before its B transfer",
                     q.tag, cycle - invalidate_w_cycle));
    lane_queue[e.lane].push_back(e);
    pending.pop_front();
    if (trace)
      $display("trace cycle %0d: accepted tag %03h on lane %0d, %0d alternatives, enable %0d", cycle, q.tag, e.lane,
               e.alternatives, enable_shadow);
  endfunction

  function automatic void check_row(int lane);
    logic [239:0] data = row_data[240*lane +: 240];
    int tag = int'(row_tag[12*lane +: 12]);
    bit last = row_last[lane];
    expected_request e;
    bit matched = 0;
    rows_checked++;
    last_row_cycle = cycle;
    if (rows_checked % 20000 == 0)
      $display("progress: cycle %0d, %0d requests accepted, %0d rows checked", cycle, requests_accepted, rows_checked);
    if (lane_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d returned a row (tag %03h) that no request expects", lane, tag));
      return;
    end
    e = lane_queue[lane][0];
    if (tag != e.tag)
      fail($sformatf("lane %0d row %0d: tag %03h, expected %03h", lane, e.next_row, tag, e.tag));
    if (last != (e.next_row == e.rows - 1))
      fail($sformatf("lane %0d tag %03h row %0d: row_last %0d, expected %0d", lane, e.tag, e.next_row,
                     last, e.next_row == e.rows - 1));
    if (e.open) begin
      rows_open++;
    end else begin
      rows_data_checked++;
      for (int a = 0; a < e.alternatives; a++) begin
        if (e.alive[a] && data != e.row[a][e.next_row])
          e.alive[a] = 0;
        matched |= e.alive[a];
      end
      if (!matched) begin
        logic [239:0] expected = e.row[0][e.next_row];
        int p = 0;
        while (p < 23 && data[10*p +: 10] == expected[10*p +: 10])
          p++;
        fail($sformatf("lane %0d tag %03h (%024h) row %0d sample %0d: got %03h, expected %03h",
                       lane, e.tag, e.data, e.next_row, p, data[10*p +: 10], expected[10*p +: 10]));
        e.alive[0] = 1;
      end
    end
    if (e.next_row == 0) begin
      e.latency = int'(cycle - e.accept_cycle);
      if (e.kind == 1) begin
        hit_latency_count++;
        $display("hit latency lane %0d tag %03h: %0d cycles", lane, e.tag, e.latency);
        if (e.latency > hit_latency_max)
          hit_latency_max = e.latency;
      end
      if (e.kind == 3) begin
        held_count++;
        if (e.latency > 12)
          fail($sformatf("lane %0d tag %03h: first row of a request on held lines in cycle %0d", lane, e.tag, e.latency));
      end
      if (e.kind == 2) begin
        edge_latency_count++;
        $display("edge latency lane %0d tag %03h: %0d cycles", lane, e.tag, e.latency);
        if (e.latency > edge_latency_max)
          edge_latency_max = e.latency;
      end
    end
    e.next_row++;
    if (e.next_row == e.rows)
      void'(lane_queue[lane].pop_front());
  endfunction

  function automatic void check_read();
    int beats = int'(axi_arlen) + 1;
    int id = int'(axi_arid);
    int lane = id % 4;
    bit found = 0;
    bit outside = 0;
    bit open = 0;
    reads_issued++;
    if (id < 4)
      line_reads++;
    read_last_cycle[axi_araddr] = cycle;
    if (axi_araddr[4:0] != 0)
      fail($sformatf("read address %010h is not 32-byte aligned", axi_araddr));
    if (id > 7)
      fail($sformatf("read id %0d is not a requester", id));
    if (id < 4 && (axi_arlen != 7 || axi_araddr[7:0] != 0))
      fail($sformatf("line read id %0d: address %010h length %0d", id, axi_araddr, axi_arlen));
    if (id >= 4 && axi_arlen > 1)
      fail($sformatf("edge read id %0d: length %0d", id, axi_arlen));
    if (id >= 4 && axi_arlen == 1 && axi_araddr[5:0] != 0)
      fail($sformatf("edge row read at %010h leaves its block row", axi_araddr));
    if (!check_reads)
      return;
    for (int i = 0; i < lane_queue[lane].size(); i++) begin
      expected_request e = lane_queue[lane][i];
      request_t q = unpack_request(e.data);
      if (e.open)
        open = 1;
      else if (q.plane != 3)
        for (int a = 0; a < e.alternatives; a++)
          if (read_touches(e.layout, q.ref_slot, q.plane, beats == 8 ? e.area[a] : e.word_area[a], axi_araddr, beats))
            found = 1;
          else if (beats < 8 && read_touches(e.layout, q.ref_slot, q.plane, e.wide_area[a], axi_araddr, beats))
            outside = 1;
    end
    if (open)
      reads_unchecked++;
    else if (!found && outside)
      fail($sformatf("edge read %010h (id %0d, %0d beats) is outside the tile of the request in flight on lane %0d that it serves",
                     axi_araddr, id, beats, lane));
    else if (!found) begin
      fail($sformatf("read %010h (id %0d, %0d beats) holds no sample that a request in flight on lane %0d needs",
                     axi_araddr, id, beats, lane));
      if (errors <= 3)
        for (int i = 0; i < lane_queue[lane].size(); i++) begin
          expected_request e = lane_queue[lane][i];
          request_t q = unpack_request(e.data);
          $display("  in flight: tag %03h ref %0d plane %0d, needs x %0d to %0d, y %0d to %0d (words x %0d to %0d, y %0d to %0d)",
                   e.tag, q.ref_slot, q.plane, e.area[0].x_min, e.area[0].x_max, e.area[0].y_min, e.area[0].y_max,
                   e.word_area[0].x_min, e.word_area[0].x_max, e.word_area[0].y_min, e.word_area[0].y_max);
        end
    end
  endfunction

  // AXI4-Lite master steps

  function automatic void lite_sample_address();
    if (lite_awvalid && lite_awready) begin
      lite_aw_done = 1;
      lite_aw_cycle[lite_serial] = cycle;
    end
    if (lite_wvalid && lite_wready) begin
      lite_w_done = 1;
      lite_w_cycle[lite_serial] = cycle;
      if (trace)
        $display("trace cycle %0d: W transfer of %03h = %08h strobe %b", cycle, lite_op.address, lite_op.data,
                 lite_op.strobe);
      apply_write(lite_op.address, lite_op.data, lite_op.strobe);
    end
    if (lite_arvalid && lite_arready) begin
      lite_ar_done = 1;
      lite_ar_cycle[lite_serial] = cycle;
    end
  endfunction

  function automatic void lite_sample_response();
    if (lite_bvalid_q && !lite_bvalid)
      fail("lite_bvalid fell before its transfer");
    if (lite_rvalid_q && (!lite_rvalid || lite_rdata != lite_rdata_q))
      fail("lite_rvalid or lite_rdata changed before the transfer");
    lite_bvalid_q = lite_bvalid && !lite_bready;
    lite_rvalid_q = lite_rvalid && !lite_rready;
    lite_rdata_q = lite_rdata;
    if (lite_bvalid && invalidate_pending && !invalidate_bvalid_seen) begin
      invalidate_bvalid_seen = 1;
      invalidate_bvalid_cycle = cycle;
      if (lanes_pending() != 0)
        fail($sformatf("invalidate response with %0d requests still returning rows", lanes_pending()));
      if (memory_outstanding != 0)
        fail($sformatf("invalidate response with %0d reads outstanding", memory_outstanding));
    end
    if (lite_bvalid && lite_bready) begin
      if (!lite_active || lite_op.kind == 1 || !lite_aw_done || !lite_w_done)
        fail("lite B response without a write");
      if (lite_bresp != 2'b00)
        fail($sformatf("lite write to %03h: response %0d", lite_op.address, lite_bresp));
      lite_b_done = 1;
      lite_b_cycle[lite_serial] = cycle;
      commit_write(lite_op.address);
      if (lite_op.address == CTRL && lite_op.strobe[0] && lite_op.data[1]) begin
        invalidate_pending = 0;
        invalidate_b_cycle = cycle;
        invalidate_count++;
        $display("invalidate: W transfer at cycle %0d, B transfer at cycle %0d", invalidate_w_cycle, cycle);
        if (generation_after_invalidate >= 0) begin
          generation <= generation_after_invalidate;
          generation_after_invalidate = -1;
        end
      end
    end
    if (lite_rvalid && lite_rready) begin
      if (!lite_active || lite_op.kind == 0 || !lite_ar_done)
        fail("lite R response without a read");
      if (lite_rresp != 2'b00)
        fail($sformatf("lite read of %03h: response %0d", lite_op.address, lite_rresp));
      lite_r_done = 1;
      lite_read_data[lite_serial] = lite_rdata;
    end
  endfunction

  function automatic void lite_drive(bit running);
    if (!running) begin
      if (lite_active) begin
        lite_aborted[lite_serial] = 1;
        lite_finished = lite_serial;
        lite_active = 0;
      end
      lite_awvalid <= 0;
      lite_wvalid <= 0;
      lite_arvalid <= 0;
      lite_bready <= 0;
      lite_rready <= 0;
      return;
    end
    if (lite_active && (lite_op.kind == 1 || lite_b_done) && (lite_op.kind == 0 || lite_r_done)) begin
      lite_finished = lite_serial;
      lite_active = 0;
    end
    if (!lite_active && lite_ops.size() > 0) begin
      lite_op = lite_ops.pop_front();
      lite_serial++;
      lite_active = 1;
      lite_aw_wait = lite_op.w_lag < 0 ? -lite_op.w_lag : 0;
      lite_w_wait = lite_op.w_lag > 0 ? lite_op.w_lag : 0;
      lite_ready_wait = lite_op.ready_lag;
      lite_b_hold = lite_op.b_hold;
      lite_aw_done = 0;
      lite_w_done = 0;
      lite_ar_done = 0;
      lite_b_done = 0;
      lite_r_done = 0;
    end
    if (!lite_active) begin
      lite_awvalid <= 0;
      lite_wvalid <= 0;
      lite_arvalid <= 0;
      lite_bready <= 0;
      lite_rready <= 0;
      lite_awaddr <= 12'($urandom);
      lite_araddr <= 12'($urandom);
      lite_wdata <= $urandom;
      return;
    end
    lite_awaddr <= lite_op.address;
    lite_araddr <= lite_op.address;
    lite_wdata <= lite_op.data;
    lite_wstrb <= lite_op.strobe;
    lite_awvalid <= lite_op.kind != 1 && !lite_aw_done && lite_aw_wait == 0;
    lite_wvalid <= lite_op.kind != 1 && !lite_w_done && lite_w_wait == 0;
    lite_arvalid <= lite_op.kind != 0 && !lite_ar_done;
    if (lite_aw_wait > 0)
      lite_aw_wait--;
    if (lite_w_wait > 0)
      lite_w_wait--;
    if ((lite_op.kind == 1 || (lite_aw_done && lite_w_done)) && (lite_op.kind == 0 || lite_ar_done) &&
        lite_ready_wait > 0)
      lite_ready_wait--;

    // Hold lite_bready low for b_hold lite_clk cycles once lite_bvalid is seen
    if (lite_bvalid && lite_b_hold > 0)
      lite_b_hold--;
    lite_bready <= lite_op.kind != 1 && lite_aw_done && lite_w_done && !lite_b_done && lite_ready_wait == 0 &&
                   lite_b_hold == 0;
    lite_rready <= lite_op.kind != 0 && lite_ar_done && !lite_r_done && lite_ready_wait == 0;
  endfunction

  // Monitor

  always @(posedge clk) begin
    bit core_next;
    bit lite_next;
    cycle = cycle + 1;

    // Core reset state
    if (!rst_n) begin
      core_low_samples++;
      core_high_samples = 0;
      if (core_low_samples == 1)
        core_resets++;
      if (core_low_samples >= 2) begin
        core_armed = 1;
        if (req_ready)
          fail("req_ready high while rst_n is low");
        if (axi_arvalid)
          fail("axi_arvalid high while rst_n is low");
        if (axi_rready)
          fail("axi_rready high while rst_n is low");
      end
      // Rows are transferred up to the reset's first edge and never after it
      if (core_low_samples == 1)
        rows_at_reset_edge = row_valid & row_ready;
      if (core_low_samples >= 2 && row_valid != 0)
        fail($sformatf("row_valid %b in cycle %0d of the core reset", row_valid, core_low_samples));
    end else begin
      core_low_samples = 0;
      core_high_samples++;
      if (core_armed && core_high_samples <= 4 && req_ready)
        fail($sformatf("req_ready high %0d cycles after rst_n rose", core_high_samples));
    end

    // Register reset state
    if (lite_edge) begin
      if (!lite_rst_n) begin
        lite_low_samples++;
        if (lite_low_samples == 1) begin
          lite_resets++;
          if (trace)
            $display("trace cycle %0d: register reset", cycle);
          clear_configuration();
          for (int lane = 0; lane < 4; lane++)
            for (int i = 0; i < lane_queue[lane].size(); i++)
              lane_queue[lane][i].open = 1;
        end
        if (lite_low_samples >= 2) begin
          lite_armed = 1;
          if (lite_awready || lite_wready || lite_arready || lite_bvalid || lite_rvalid)
            fail("AXI4-Lite ready or valid high while lite_rst_n is low");
        end
      end else begin
        lite_low_samples = 0;
      end
    end

    // Register writes and reads taking their address or data
    if (lite_edge && lite_rst_n && lite_active)
      lite_sample_address();

    // Requests
    if (core_armed && rst_n && req_valid && req_ready)
      accept_request();

    // Rows
    if (core_armed && (rst_n || core_low_samples == 1)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rst_n && row_valid_q[lane] && !row_ready_q[lane]) begin
          if (!row_valid[lane])
            fail($sformatf("lane %0d dropped row_valid before the transfer", lane));
          else if (row_data[240*lane +: 240] != row_data_q[240*lane +: 240] ||
                   row_tag[12*lane +: 12] != row_tag_q[12*lane +: 12] || row_last[lane] != row_last_q[lane])
            fail($sformatf("lane %0d changed its row before the transfer", lane));
        end
        if (row_valid[lane] && row_ready[lane])
          check_row(lane);
      end
    end
    row_valid_q = rst_n ? row_valid : '0;
    row_ready_q = row_ready;
    row_data_q = row_data;
    row_tag_q = row_tag;
    row_last_q = row_last;

    // Flush the scoreboard once the core reset has acted
    if (!rst_n && core_low_samples == 1)
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < lane_queue[lane].size(); i++)
          rows_flushed += lane_queue[lane][i].rows - lane_queue[lane][i].next_row;
        lane_queue[lane].delete();
      end

    // Memory reads
    if (core_armed && rst_n) begin
      if (ar_pending_q && (!axi_arvalid || axi_araddr != araddr_q || axi_arlen != arlen_q || axi_arid != arid_q))
        fail("axi_arvalid or its address changed before the transfer");
      if (axi_arvalid && axi_arready)
        check_read();
      if (axi_rvalid && !axi_rready)
        fail("axi_rready low with a beat offered");
      if (memory_outstanding > 16)
        fail($sformatf("%0d reads outstanding", memory_outstanding));
    end
    ar_pending_q = rst_n && axi_arvalid && !axi_arready;
    araddr_q = axi_araddr;
    arlen_q = axi_arlen;
    arid_q = axi_arid;

    // Register responses
    if (lite_edge && lite_rst_n && lite_armed && lite_active)
      lite_sample_response();
    else if (lite_edge) begin
      lite_bvalid_q = 0;
      lite_rvalid_q = 0;
    end

    // Check that an invalidate holds requests until its B transfer
    if (core_armed && rst_n && invalidate_pending && invalidate_bvalid_seen && req_ready)
      fail($sformatf("req_ready high %0d cycles after the invalidate's lite_bvalid, before its B transfer",
                     cycle - invalidate_bvalid_cycle));

    // Drive the resets
    core_next = 1;
    if (core_reset_remaining > 0) begin
      core_reset_remaining--;
      core_next = 0;
    end
    rst_n <= core_next;
    lite_next = lite_rst_n;
    if (lite_edge) begin
      lite_next = 1;
      if (lite_reset_remaining > 0) begin
        lite_reset_remaining--;
        lite_next = 0;
      end
      lite_rst_n <= lite_next;
    end

    // Drive the inputs for the next cycle
    if (scramble) begin
      req_valid <= 1'($urandom);
      req_data <= {$urandom, $urandom, $urandom};
      row_ready <= 4'($urandom);
      if (lite_edge) begin
        lite_awvalid <= 1'($urandom);
        lite_wvalid <= 1'($urandom);
        lite_arvalid <= 1'($urandom);
        lite_bready <= 1'($urandom);
        lite_rready <= 1'($urandom);
        lite_awaddr <= 12'($urandom);
        lite_araddr <= 12'($urandom);
        lite_wdata <= $urandom;
        lite_wstrb <= 4'($urandom);
      end
    end else begin
      drive_request(core_next);
      drive_row_ready();
      if (lite_edge)
        lite_drive(lite_next);
    end
  end

  function automatic void drive_request(bit running);
    bit accepted = core_armed && rst_n && req_valid && req_ready;
    if (!running) begin
      req_valid <= 0;
    end else if (req_valid && !accepted && pending.size() > 0) begin
      req_valid <= 1;
    end else if (pending.size() > 0 && request_gate && !chance(request_gap_permille)) begin
      req_valid <= 1;
      req_data <= pending[0].data;
    end else begin
      req_valid <= 0;
      req_data <= {$urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void drive_row_ready();
    logic [3:0] ready;
    for (int lane = 0; lane < 4; lane++) begin
      case (row_ready_mode)
        0: ready[lane] = 1;
        1: ready[lane] = chance(row_ready_permille);
        3: ready[lane] = lane != 0 && chance(row_ready_permille);
        4: ready[lane] = 0;
        default: begin
          if (spell_left[lane] == 0) begin
            spell_high[lane] = !spell_high[lane];
            spell_left[lane] = spell_high[lane] ? 1 + $urandom % 300 : 1 + $urandom % 400;
          end
          spell_left[lane]--;
          ready[lane] = spell_high[lane] && chance(row_ready_permille);
        end
      endcase
    end
    row_ready <= ready;
  endfunction

  // Tasks for the tests

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic lite_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [31:0] read_data, output bit aborted, input int ready_lag = -1,
                             input int b_hold = 0);
    lite_op_t op;
    int number;
    op.kind = kind;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.w_lag = lite_random_lag && kind == 0 ? int'($urandom % 5) - 2 : 0;
    op.ready_lag = ready_lag >= 0 ? ready_lag : lite_random_lag ? int'($urandom % 3) : 0;
    op.b_hold = b_hold;
    lite_issued++;
    number = lite_issued;
    lite_ops.push_back(op);
    wait (lite_finished >= number);
    aborted = lite_aborted.exists(number);
    read_data = lite_read_data.exists(number) ? lite_read_data[number] : 32'd0;
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int ready_lag = -1,
                            int b_hold = 0);
    logic [31:0] unused;
    bit aborted;
    lite_access(0, address, data, strobe, unused, aborted, ready_lag, b_hold);
    if (aborted)
      fail($sformatf("register write to %03h cut short", address));
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data);
    bit aborted;
    lite_access(1, address, 32'd0, 4'h0, data, aborted);
    if (aborted)
      fail($sformatf("register read of %03h cut short", address));
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == CTRL)
      return 32'h3;
    if (address == LUMA_STRIDE || address == CHROMA_STRIDE)
      return 32'hFFFF;
    return 32'hFFFFFFFF;
  endfunction

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    lite_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic write_bounds(int entry, int x_min, int x_max, int y_min, int y_max);
    lite_write(BOUNDS + 12'(8 * entry), {2'b0, 14'(x_max), 2'b0, 14'(x_min)});
    lite_write(BOUNDS + 12'(8 * entry + 4), {2'b0, 14'(y_max), 2'b0, 14'(y_min)});
  endtask

  // Bench layout: planes and references are spread so that every reference differs
  task automatic configure(bit model_layout);
    lite_write(LUMA_STRIDE, 512);
    lite_write(CHROMA_STRIDE, 256);
    lite_write(CB_OFFSET, 32'h100000);
    lite_write(CR_OFFSET, 32'h180000);
    for (int n = 0; n < 16; n++)
      lite_write(REF_BASE + 12'(4 * n), model_layout ? 32'h1000000 * (n + 1) : 32'h200000 * (n + 1) + 32'h31 * n);
  endtask

  task automatic set_enable(bit value);
    lite_write(CTRL, {31'd0, value});
  endtask

  task automatic wait_core_reset_done();
    wait (core_reset_remaining == 0);
    @(posedge clk);
    while (!rst_n)
      @(posedge clk);
  endtask

  task automatic wait_lite_reset_done();
    wait (lite_reset_remaining == 0);
    @(posedge clk);
    while (!lite_rst_n)
      @(posedge clk);
  endtask

  task automatic bring_up(bit model_layout = 0);
    wait_core_reset_done();
    wait_lite_reset_done();
    $display("cycle %0d: resets released", cycle);
    configure(model_layout);
    set_enable(1);
  endtask

  task automatic send(logic [95:0] data, int kind = 0);
    pending.push_back('{data: data, kind: kind});
    rows_promised += footprint_height(data);
  endtask

  function automatic int next_tag();
    tag_counter = (tag_counter + 1) % 4096;
    return tag_counter;
  endfunction

  task automatic wait_drained(int limit = 100000);
    longint start = cycle;
    while ((pending.size() > 0 || lanes_pending() > 0 || memory_outstanding > 0) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("traffic did not drain in %0d cycles: %0d requests unsent, %0d in flight, %0d reads",
                     limit, pending.size(), lanes_pending(), memory_outstanding));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    wait_drained();
    cycles(8);
    lite_read(STATUS, status);
    if (status[0])
      fail($sformatf("STATUS.busy set with the engine idle (STATUS %08h)", status));
  endtask

  function automatic logic [95:0] make_request(int x, int y, int mv_x, int mv_y, int width, int height, int taps,
                                               int plane, int ref_slot, int tile, int tile_col);
    request_t r;
    r.x = x;
    r.y = y;
    r.mv_x = mv_x;
    r.mv_y = mv_y;
    r.width = width;
    r.height = height;
    r.taps = taps;
    r.plane = plane;
    r.ref_slot = ref_slot;
    r.tile = tile;
    r.tile_col = tile_col;
    r.tag = next_tag();
    return pack_request(r);
  endfunction

  // Throughput workload

  task automatic test_workload();
    int pan_x [2];
    int pan_y [2];
    int tile_x0 = 1024;
    int tile_y0 = 512;
    longint rows_before;
    longint start_cycle;
    int blocks = 0;
    bring_up();
    for (int column = 0; column < 4; column++)
      write_bounds(column, tile_x0 + 128 * column, tile_x0 + 128 * column + 127, tile_y0, tile_y0 + 127);
    for (int r = 0; r < 2; r++) begin
      pan_x[r] = int'($urandom % 65) - 32;
      pan_y[r] = int'($urandom % 65) - 32;
    end
    $display("workload: %0d superblocks per tile, pan (%0d, %0d) and (%0d, %0d)", superblocks,
             pan_x[0], pan_y[0], pan_x[1], pan_y[1]);

    for (int sb = 0; sb < superblocks; sb++)
      for (int z = 0; z < 64; z++)
        for (int column = 0; column < 4; column++) begin
          int bx = 0;
          int by = 0;
          for (int bit_index = 0; bit_index < 3; bit_index++) begin
            bx |= ((z >> (2 * bit_index)) & 1) << bit_index;
            by |= ((z >> (2 * bit_index + 1)) & 1) << bit_index;
          end
          bx = tile_x0 + 128 * column + 64 * (sb % 2) + 8 * bx;
          by = tile_y0 + 64 * (sb / 2) + 8 * by;
          for (int r = 0; r < 2; r++) begin
            int mv_x = pan_x[r] + int'($urandom % 3) - 1;
            int mv_y = pan_y[r] + int'($urandom % 3) - 1;
            send(make_request(bx, by, mv_x, mv_y, 2, 2, 3, 0, r, column, column));
            send(make_request(bx / 2, by / 2, mv_x >>> 1, mv_y >>> 1, 1, 1, 1, 1, r, column, column));
            send(make_request(bx / 2, by / 2, mv_x >>> 1, mv_y >>> 1, 1, 1, 1, 2, r, column, column));
          end
          blocks++;
        end

    rows_before = rows_checked;
    first_accept_cycle = -1;
    wait_drained(watchdog_cycles);
    begin
      longint rows = rows_checked - rows_before;
      longint span = last_row_cycle - first_accept_cycle + 1;
      $display("workload: %0d blocks, %0d rows in %0d cycles, %0d line reads, %0d edge reads, %0d beats",
               blocks, rows, span, line_reads, reads_issued - line_reads, memory_beats);
      $display("workload: %0d.%02d line reads per block, port busy %0d%% of the span", line_reads / blocks,
               line_reads * 100 / blocks % 100, memory_beats * 100 / span);
      $display("FIGURE rows_per_kcycle %0d", rows * 1000 / span);
      if (rows != 58 * blocks)
        fail($sformatf("workload returned %0d rows, expected %0d", rows, 58 * blocks));
    end
  endtask

  // Latency of hits and of the edge path

  task automatic measure(logic [95:0] request, int kind);
    send(request, 0);
    wait_idle();
    send({request[95:84] ^ 12'h800, request[83:0]}, kind);
    wait_idle();
  endtask

  task automatic test_latency();
    bring_up();
    for (int lane = 0; lane < 4; lane++) begin
      int x_min = 256 + 384 * lane;
      int y_min = 128 + 64 * lane;
      write_bounds(lane, x_min, x_min + 127, y_min, y_min + 127);
    end
    for (int lane = 0; lane < 4; lane++) begin
      int x_min = 256 + 384 * lane;
      int y_min = 128 + 64 * lane;
      $display("latency: lane %0d", lane);
      // Hits: inside, above the tile, largest footprint, chroma, smallest
      measure(make_request(x_min + 40, y_min + 40, 3, -2, 2, 2, 3, 0, 0, lane, lane), 1);
      measure(make_request(x_min + 16, y_min, 0, 0, 2, 2, 3, 0, 1, lane, lane + 4), 1);
      measure(make_request(x_min + 21, y_min + 50, 0, 0, 3, 3, 3, 0, 2, lane, lane + 8), 1);
      measure(make_request(x_min / 2 + 12, y_min / 2 + 9, -1, 1, 1, 1, 1, 1, 0, lane, lane), 1);
      measure(make_request(x_min / 2 + 30, y_min / 2 + 20, 2, 0, 1, 1, 1, 2, 3, lane, lane), 1);
      measure(make_request(x_min + 100, y_min + 100, 0, 0, 0, 0, 0, 0, 0, lane, lane), 1);
      // Edge path: wholly outside above, below, left, right and at a corner
      measure(make_request(x_min + 20, y_min, 0, -40, 2, 2, 3, 0, 0, lane, lane), 2);
      measure(make_request(x_min + 70, y_min + 120, 0, 30, 2, 2, 3, 0, 1, lane, lane), 2);
      measure(make_request(x_min, y_min + 60, -50, 0, 2, 2, 3, 0, 0, lane, lane), 2);
      measure(make_request(x_min + 120, y_min + 33, 25, 0, 2, 3, 3, 0, 0, lane, lane), 2);
      measure(make_request(x_min, y_min, -30, -30, 1, 1, 3, 0, 1, lane, lane), 2);
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE edge_latency_cycles %0d", edge_latency_max);
    if (hit_latency_count != 24 || edge_latency_count != 20)
      fail($sformatf("latency measured on %0d hits and %0d edge requests", hit_latency_count, edge_latency_count));
    if (hit_latency_max > 12)
      fail($sformatf("hit latency %0d cycles, more than 12", hit_latency_max));
    if (edge_latency_max > 16)
      fail($sformatf("edge-path latency %0d cycles, more than 16", edge_latency_max));

    $display("latency: a request on held lines on every slot of every lane");
    for (int slot = 0; slot < 64; slot++)
      for (int lane = 0; lane < 4; lane++)
        send(slot_request(lane, slot));
    wait_idle();
    for (int slot = 0; slot < 64; slot++) begin
      for (int lane = 0; lane < 4; lane++)
        send(slot_request(lane, slot), 3);
      wait_drained();
      cycles(2);
    end
    if (held_count != 256)
      fail($sformatf("%0d requests on held lines measured, expected 256", held_count));
  endtask

  // Make a 3 by 3 request inside the line of the lane's latency tile that the line index puts on the slot
  function automatic logic [95:0] slot_request(int lane, int slot);
    int plane = slot / 32;
    int ref_slot = (slot / 16) % 2;
    int column = (plane == 0 ? 8 + 12 * lane : 4 + 6 * lane) + slot % 2;
    int line_row = (plane == 0 ? 32 + 16 * lane : 16 + 8 * lane) + (slot / 2) % 8;
    return make_request(32 * column + 5 + lane, 4 * line_row + 1, 0, 0, 0, 0, 0, plane, ref_slot, lane, lane);
  endfunction

  // Cases from the reference model

  localparam int CASE_WORDS = 1 << 16;
  logic [255:0] case_words [CASE_WORDS];

  task automatic test_cases();
    string path = "tests/cases/footprints.memh";
    int file;
    int index = 64;
    int count = 0;
    int disagreements = 0;
    longint expected_rows = 0;
    logic [55:0] table_bounds [64];
    layout_t model_layout;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '1;
    $readmemh(path, case_words);
    bring_up(1);
    model_layout = layout_shadow;

    // Bounds table
    for (int e = 0; e < 64; e++) begin
      logic [255:0] word = case_words[e];
      if (word[255:248] != 8'h5B || int'(word[247:240]) != e) begin
        fail($sformatf("case file word %0d is not the bounds of entry %0d", e, e));
        return;
      end
      table_bounds[e] = word[55:0];
      write_bounds(e, int'(word[13:0]), int'(word[27:14]), int'(word[41:28]), int'(word[55:42]));
    end

    // Compare the bench's rows with the model's, then queue the case
    while (index < CASE_WORDS && case_words[index] != '1) begin
      logic [255:0] head = case_words[index];
      logic [95:0] request = head[175:80];
      logic [55:0] bounds = head[231:176];
      int rows = int'(head[239:232]);
      request_t q = unpack_request(request);
      if (head[255:248] != 8'hA5 || rows != footprint_height(request) || bounds != table_bounds[q.tile]) begin
        fail($sformatf("case %0d at word %0d: malformed head %064h", count, index, head));
        return;
      end
      for (int r = 0; r < rows; r++) begin
        logic [239:0] bench_row = footprint_row(request, bounds, model_layout, 0, r);
        if (bench_row != case_words[index + 1 + r][239:0]) begin
          disagreements++;
          if (disagreements <= 5)
            fail($sformatf("case %0d row %0d: model %060h, bench %060h", count, r,
                           case_words[index + 1 + r][239:0], bench_row));
        end
      end
      send(request, 0);
      expected_rows += rows;
      index += 1 + rows;
      count++;
    end
    if (index >= CASE_WORDS)
      fail("case file has no end word");
    $display("cases: %0d cases, %0d rows, %0d disagreements between model and bench", count, expected_rows,
             disagreements);
    if (disagreements > 0)
      fail($sformatf("model and bench disagree on %0d rows", disagreements));
    if (count == 0)
      fail("case file holds no case");
    wait_drained();
  endtask

  // Edges, clamps and request codes

  task automatic test_edges();
    int x_min = 261;
    int x_max = 389;
    int y_min = 133;
    int y_max = 250;
    bring_up();
    write_bounds(5, x_min, x_max, y_min, y_max);
    write_bounds(6, 0, 3839, 0, 2159);
    write_bounds(7, 16000, 16383, 16200, 16383);
    write_bounds(8, 300, 300, 40, 40);
    check_register(STATUS, 32'd0, 32'h300, "STATUS error bits after reset");

    // Every side and corner, wholly and partly outside
    $display("edges: sides and corners");
    for (int side_x = -1; side_x <= 1; side_x++)
      for (int side_y = -1; side_y <= 1; side_y++)
        for (int depth = 0; depth < 4; depth++)
          for (int plane = 0; plane < 3; plane++) begin
            int shift = plane == 0 ? 0 : 1;
            int low_x = x_min >> shift;
            int high_x = x_max >> shift;
            int low_y = y_min >> shift;
            int high_y = y_max >> shift;
            int distance [4] = '{1, 3, 9, 40};
            int x;
            int y;
            int width = $urandom % 4;
            int height = $urandom % 4;
            int taps = $urandom % 4;
            x = side_x < 0 ? low_x - distance[depth] - block_samples(width) :
                side_x > 0 ? high_x + distance[depth] : low_x + int'($urandom % 40);
            y = side_y < 0 ? low_y - distance[depth] - block_samples(height) :
                side_y > 0 ? high_y + distance[depth] : low_y + int'($urandom % 40);
            send(make_request(x, y, 0, 0, width, height, taps, plane, $urandom % 16, 5, $urandom % 64));
            send(make_request(x, y, 0, 0, 3, 3, 3, plane, $urandom % 16, 5, $urandom % 64));
          end
    wait_drained();

    // Every width, height and taps code near the tile
    $display("edges: request codes");
    for (int code = 0; code < 64; code++)
      for (int plane = 0; plane < 3; plane++) begin
        int shift = plane == 0 ? 0 : 1;
        int x = (x_min >> shift) - 30 + int'($urandom % ((x_max - x_min) / (shift + 1) + 60));
        int y = (y_min >> shift) - 30 + int'($urandom % ((y_max - y_min) / (shift + 1) + 60));
        send(make_request(x, y, int'($urandom % 9) - 4, int'($urandom % 9) - 4, code % 4, (code / 4) % 4, code / 16,
                          plane, $urandom % 16, 5, $urandom % 64));
      end
    wait_drained();

    // One-sample tile, far corner of the coordinate range, HEVC-range vectors
    $display("edges: large vectors and extreme tiles");
    send(make_request(3008, 1000, -2500, 4, 2, 2, 3, 0, 0, 6, 1));
    send(make_request(3008, 1000, 2500, -1500, 2, 2, 3, 0, 0, 6, 2));
    send(make_request(1504, 500, -1250, 700, 1, 1, 1, 1, 0, 6, 3));
    send(make_request(100, 2000, -32768, 32767, 3, 3, 3, 0, 1, 6, 0));
    send(make_request(16376, 16376, 32767, 32767, 3, 3, 3, 0, 2, 7, 5));
    send(make_request(16200, 16300, 100, -90, 2, 2, 3, 0, 2, 7, 6));
    send(make_request(8100, 8150, 40, 0, 1, 1, 1, 2, 2, 7, 7));
    send(make_request(300, 40, 0, 0, 3, 3, 3, 0, 4, 8, 8));
    send(make_request(150, 20, -3, 5, 1, 1, 1, 1, 4, 8, 9));
    wait_drained();

    // Short edge footprints in a row on one lane, so that the hold registers change hands at once
    $display("edges: short edge requests back to back, first from memory, then from the store");
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 24; i++)
        for (int lane = 0; lane < 4; lane++) begin
          int along_x = x_min + 4 + 5 * i;
          int along_y = y_min + 4 + 4 * i;
          case ((i + lane) % 4)
            0: send(make_request(along_x, y_min - 10, 0, 0, i % 2, 0, 0, 0, lane, 5, lane));
            1: send(make_request(x_max + 6, along_y, 0, 0, i % 2, 0, 0, 0, lane, 5, lane));
            2: send(make_request(along_x, y_max + 3, 0, 0, i % 2, 0, 0, 0, lane, 5, lane));
            default: send(make_request(x_min - 12, along_y, 0, 0, i % 2, 0, 0, 0, lane, 5, lane));
          endcase
        end
      wait_drained();
    end

    // Plane 3
    $display("edges: plane 3");
    check_register(STATUS, 32'd0, 32'h200, "STATUS.bad_plane before a plane-3 request");
    send(make_request(300, 150, 0, 0, 2, 2, 3, 3, 0, 5, 1));
    send(make_request(300, 150, 0, 0, 0, 1, 0, 3, 0, 5, 2));
    wait_drained();
    cycles(8);
    check_register(STATUS, 32'h200, 32'h200, "STATUS.bad_plane after a plane-3 request");
    lite_write(STATUS, 32'h200);
    check_register(STATUS, 32'd0, 32'h200, "STATUS.bad_plane after its clear");
  endtask

  // Resets from the tests

  task automatic core_reset(int length = 16);
    core_reset_remaining = length;
    @(posedge clk);
    wait_core_reset_done();
  endtask

  task automatic lite_reset(int length = 8);
    @(posedge clk iff lite_edge);
    lite_reset_remaining = length;
    wait_lite_reset_done();
  endtask

  // Random traffic around the tiles of entries 0 to 3
  task automatic random_traffic(int count, int plane3_permille = 0);
    for (int i = 0; i < count; i++) begin
      int column = $urandom % 4;
      logic [55:0] bounds = bounds_now[column];
      int plane = chance(plane3_permille) ? 3 : $urandom % 3;
      int shift = plane == 0 ? 0 : 1;
      int x = (int'(bounds[13:0]) >> shift) - 24 + int'($urandom % (int'(bounds[27:14] - bounds[13:0]) / (shift + 1) + 48));
      int y = (int'(bounds[41:28]) >> shift) - 24 + int'($urandom % (int'(bounds[55:42] - bounds[41:28]) / (shift + 1) + 48));
      send(make_request(x < 0 ? 0 : x, y < 0 ? 0 : y, int'($urandom % 17) - 8, int'($urandom % 17) - 8,
                        $urandom % 4, $urandom % 4, $urandom % 4, plane, $urandom % 4, column, column + 4 * ($urandom % 16)));
    end
  endtask

  task automatic standard_tiles();
    for (int column = 0; column < 4; column++)
      write_bounds(column, 640 + 128 * column, 767 + 128 * column, 256, 383);
  endtask

  // Register map, strobes, read-back and bounds writes against requests

  task automatic test_regs();
    logic [31:0] value;
    int depth;
    lite_random_lag = 1;
    bring_up();
    standard_tiles();

    $display("regs: identity and reset values");
    lite_read(PARAM, value);
    depth = int'(value[4:0]);
    $display("regs: PARAM %08h, queue depth %0d, %0d lanes", value, depth, value[15:8]);
    if (value[15:8] != 4 || depth < 4 || depth > 16)
      fail($sformatf("PARAM reads %08h", value));
    lite_write(PARAM, 32'hFFFFFFFF);
    check_register(PARAM, value, 32'hFFFFFFFF, "PARAM after a write");
    check_register(CTRL, 32'h1, 32'h3, "CTRL with enable set");
    check_register(STATUS, 32'h0, 32'h307, "STATUS when idle");

    $display("regs: read-back and byte strobes");
    for (int n = 0; n < 16; n++)
      check_register(REF_BASE + 12'(4 * n), register_shadow[int'(REF_BASE) + 4 * n], 32'hFFFFFFFF, "REF_BASE");
    foreach (register_shadow[address])
      check_register(12'(address), register_shadow[address], field_mask(12'(address)), "configuration");
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [31:0] data = pattern == 0 ? 32'hFFFFFFFF : pattern == 1 ? 32'h00000000 :
                          pattern == 2 ? 32'hA5C3_5A3C : 32'h1234_8765;
      lite_write(LUMA_STRIDE, data);
      lite_write(CHROMA_STRIDE, ~data);
      lite_write(CB_OFFSET, data);
      lite_write(CR_OFFSET, ~data);
      lite_write(REF_BASE + 12'h3C, data ^ 32'h0F0F_0F0F);
      check_register(LUMA_STRIDE, data, 32'hFFFF, "LUMA_STRIDE pattern");
      check_register(CHROMA_STRIDE, ~data, 32'hFFFF, "CHROMA_STRIDE pattern");
      check_register(CB_OFFSET, data, 32'hFFFFFFFF, "CB_OFFSET pattern");
      check_register(CR_OFFSET, ~data, 32'hFFFFFFFF, "CR_OFFSET pattern");
      check_register(REF_BASE + 12'h3C, data ^ 32'h0F0F_0F0F, 32'hFFFFFFFF, "REF_BASE[15] pattern");
    end
    for (int strobe = 0; strobe < 16; strobe++) begin
      lite_write(CB_OFFSET, 32'h0000_0000);
      lite_write(CB_OFFSET, 32'hA1B2_C3D4, 4'(strobe));
      check_register(CB_OFFSET, register_shadow[int'(CB_OFFSET)], 32'hFFFFFFFF, $sformatf("strobe %b", 4'(strobe)));
      lite_write(REF_BASE + 12'h8, 32'hFFFF_FFFF);
      lite_write(REF_BASE + 12'h8, 32'h0102_0304, 4'(strobe));
      check_register(REF_BASE + 12'h8, register_shadow[int'(REF_BASE) + 8], 32'hFFFFFFFF, $sformatf("strobe %b", 4'(strobe)));
    end
    lite_write(LUMA_STRIDE, 32'hFFFF_FFFF);
    lite_write(LUMA_STRIDE, 32'h0000_1234, 4'b0001);
    check_register(LUMA_STRIDE, 32'h0000_FF34, 32'hFFFF, "LUMA_STRIDE low byte");

    $display("regs: bounds entries");
    lite_write(BOUNDS + 12'd80, 32'hFFFF_FFFF);
    check_register(BOUNDS + 12'd80, 32'h3FFF_3FFF, 32'hFFFFFFFF, "BOUNDS_X[10] all ones");
    lite_write(BOUNDS + 12'd84, 32'h1234_0567, 4'b0001);
    check_register(BOUNDS + 12'd84, 32'h1234_0567, 32'hFFFFFFFF, "BOUNDS_Y[10] written under strobe 0001");
    lite_write(BOUNDS + 12'd80, 32'h0ABC_0123, 4'b1000);
    check_register(BOUNDS + 12'd80, 32'h0ABC_0123, 32'hFFFFFFFF, "BOUNDS_X[10] written under strobe 1000");
    lite_write(BOUNDS + 12'd80, 32'h0011_0022, 4'b0000);
    check_register(BOUNDS + 12'd80, 32'h0011_0022, 32'hFFFFFFFF, "BOUNDS_X[10] written under strobe 0000");

    $display("regs: unmapped addresses");
    foreach (unmapped[i]) begin
      lite_write(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped address");
    end
    configure(0);
    foreach (register_shadow[address])
      check_register(12'(address), register_shadow[address], field_mask(12'(address)), "configuration after unmapped writes");
    for (int e = 0; e < 4; e++) begin
      check_register(BOUNDS + 12'(8 * e), {2'b0, bounds_now[e][27:14], 2'b0, bounds_now[e][13:0]}, 32'hFFFFFFFF, "BOUNDS_X");
      check_register(BOUNDS + 12'(8 * e + 4), {2'b0, bounds_now[e][55:42], 2'b0, bounds_now[e][41:28]}, 32'hFFFFFFFF, "BOUNDS_Y");
    end

    $display("regs: write and read of one address together");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] read_value;
      bit aborted;
      logic [11:0] address = i == 3 ? BOUNDS + 12'd88 : REF_BASE + 12'(4 * (10 + i));
      logic [31:0] data = i == 3 ? 32'h0123_0456 : $urandom;
      lite_access(2, address, data, 4'hF, read_value, aborted);
      if (lite_ar_cycle[lite_issued] < lite_aw_cycle[lite_issued])
        $display("regs: read of %03h took its address before the write", address);
      else if (read_value != data)
        fail($sformatf("read issued with a write to %03h returned %08h, not the written %08h", address, read_value, data));
    end
    configure(0);

    $display("regs: bounds write at every offset of a request");
    write_bounds(9, 512, 639, 256, 383);
    for (int offset = 0; offset < 24; offset++) begin
      int x_min = offset % 2 ? 512 : 520;
      fork
        begin
          cycles(offset);
          for (int i = 0; i < 4; i++)
            send(make_request(514, 300 + i, 0, 0, 1, 1, 1, 0, i, 9, i + offset));
        end
        begin
          lite_write(BOUNDS + 12'd72, {2'b0, 14'd639, 2'b0, 14'(x_min)});
          check_register(BOUNDS + 12'd72, {2'b0, 14'd639, 2'b0, 14'(x_min)}, 32'hFFFFFFFF, "BOUNDS_X[9] after its write");
        end
      join
      wait_drained();
    end
    for (int offset = 0; offset < 12; offset++) begin
      int y_max = offset % 2 ? 302 : 383;
      fork
        begin
          cycles(offset);
          for (int i = 0; i < 4; i++)
            send(make_request(600, 298, 0, 0, 2, 2, 3, 0, i, 9, i));
        end
        lite_write(BOUNDS + 12'd76, {2'b0, 14'(y_max), 2'b0, 14'd256});
      join
      wait_drained();
    end
    $display("regs: bounds read-back at every offset of a request");
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          cycles(offset);
          for (int i = 0; i < 6; i++)
            send(make_request(514 + i, 300, 0, 0, 1, 1, 1, 0, i, 9, i));
        end
        begin
          check_register(BOUNDS + 12'd72, {2'b0, bounds_now[9][27:14], 2'b0, bounds_now[9][13:0]}, 32'hFFFFFFFF, "BOUNDS_X[9] under traffic");
          check_register(BOUNDS + 12'd76, {2'b0, bounds_now[9][55:42], 2'b0, bounds_now[9][41:28]}, 32'hFFFFFFFF, "BOUNDS_Y[9] under traffic");
        end
      join
      wait_drained();
    end

    $display("regs: register traffic against requests");
    random_traffic(600);
    while (pending.size() > 0) begin
      lite_write(LUMA_STRIDE, register_shadow[int'(LUMA_STRIDE)]);
      lite_write(REF_BASE + 12'h4, register_shadow[int'(REF_BASE) + 4], 4'b0101);
      lite_write(STATUS, 32'h0);
      lite_write(12'h020, $urandom);
      lite_write(BOUNDS + 12'd200, $urandom);
      check_register(CB_OFFSET, register_shadow[int'(CB_OFFSET)], 32'hFFFFFFFF, "CB_OFFSET under traffic");
      check_register(CTRL, 32'h1, 32'h3, "CTRL under traffic");
      check_register(BOUNDS + 12'd16, {2'b0, bounds_now[2][27:14], 2'b0, bounds_now[2][13:0]}, 32'hFFFFFFFF, "BOUNDS_X[2] under traffic");
      check_register(PARAM, {16'd0, 8'd4, 3'd0, 5'(depth)}, 32'hFF1F, "PARAM under traffic");
    end
    wait_drained();
  endtask

  logic [11:0] unmapped [10] = '{12'h00C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'h7FC, 12'hA00, 12'hC04, 12'hFFC};

  // Invalidate against misses in flight

  task automatic invalidate(int next_generation, int ready_lag = -1, int b_hold = 0);
    generation_after_invalidate = next_generation;
    lite_write(CTRL, 32'h3, 4'hF, ready_lag, b_hold);
    @(posedge clk);
    if (generation != next_generation)
      fail($sformatf("picture generation %0d after the invalidate, expected %0d", generation, next_generation));
  endtask

  task automatic test_invalidate();
    logic [95:0] request;
    logic [39:0] line;
    bring_up();
    standard_tiles();

    $display("invalidate: with misses in flight");
    for (int round = 0; round < 6; round++) begin
      random_traffic(40);
      wait (memory_outstanding > 4 || pending.size() == 0);
      cycles(round * 7);
      fork
        invalidate(generation + 1);
        random_traffic(40);
      join
      wait_drained();
    end

    $display("invalidate: same blocks before and after");
    for (int round = 0; round < 3; round++) begin
      logic [95:0] blocks [$];
      for (int i = 0; i < 24; i++) begin
        int column = i % 4;
        blocks.push_back(make_request(650 + 128 * column + 8 * (i / 4), 270 + 4 * i, 1, -1, 2, 2, 3, i % 3, 1, column, column));
      end
      foreach (blocks[i])
        send(blocks[i]);
      wait_drained();
      invalidate(generation + 1);
      foreach (blocks[i])
        send({12'(next_tag()), blocks[i][83:0]});
      wait_drained();
    end

    $display("invalidate: rows held by row_ready");
    row_ready_mode = 2;
    row_ready_permille = 600;
    random_traffic(120);
    cycles(150);
    invalidate(generation + 1);
    wait_drained();
    row_ready_mode = 0;

    $display("invalidate: two in quick succession with a resident line");
    request = make_request(700, 300, 0, 0, 2, 2, 3, 0, 2, 0, 0);
    line = sample_address(layout_shadow, 2, 0, 32 * ((700 - 3) / 32), 4 * ((300 - 3) / 4));
    send(request);
    wait_drained();
    if (!read_last_cycle.exists(line))
      fail($sformatf("line %010h was never read", line));
    invalidate(generation + 1);
    invalidate(generation + 1);
    send({12'(next_tag()), request[83:0]});
    wait_drained();
    if (!read_last_cycle.exists(line) || read_last_cycle[line] < invalidate_b_cycle)
      fail($sformatf("line %010h, resident before two invalidates, was not read again", line));

    $display("invalidate: second invalidate with the refetch in flight");
    invalidate(generation + 1);
    send({12'(next_tag()), request[83:0]});
    wait (memory_outstanding > 0);
    invalidate(generation + 1);
    send({12'(next_tag()), request[83:0]});
    wait_drained();
    if (read_last_cycle[line] < invalidate_b_cycle)
      fail($sformatf("line %010h, filled before an invalidate, was used after it", line));
    $display("invalidate: edge-store hit before the invalidate, same edge footprint after");
    request = make_request(720, 256, 0, -40, 2, 2, 3, 0, 1, 0, 0);
    send(request);
    wait_drained();
    send({12'(next_tag()), request[83:0]});
    wait_drained();
    invalidate(generation + 1);
    send({12'(next_tag()), request[83:0]});
    wait_drained();

    $display("invalidate: requests waiting for the first cycle after the B response");
    for (int round = 0; round < 4; round++) begin
      logic [95:0] held [$];
      for (int column = 0; column < 4; column++) begin
        held.push_back(make_request(660 + 128 * column + 9 * round, 300, 0, 0, 2, 2, 3, round % 3, 0, column, column));
        held.push_back(make_request(650 + 128 * column, 380, 0, 30, 1, 2, 3, 0, 1, column, column));
        held.push_back(make_request(640 + 128 * column, 290 + round, -20, 0, 2, 2, 3, 0, 2, column, column));
      end
      foreach (held[i])
        send(held[i]);
      wait_drained();
      fork
        invalidate(generation + 1);
        begin
          wait (invalidate_pending);
          foreach (held[i])
            send({12'(next_tag()), held[i][83:0]});
        end
      join
      wait_drained();
    end

    $display("invalidate: queues full and row_ready low");
    for (int round = 0; round < 2; round++) begin
      row_ready_mode = 4;
      random_traffic(100);
      cycles(400);
      fork
        invalidate(generation + 1);
        begin
          cycles(600);
          row_ready_mode = round == 0 ? 0 : 2;
        end
      join
      wait_drained();
    end
    row_ready_mode = 0;

    $display("invalidate: two in a row with misses in flight");
    for (int round = 0; round < 3; round++) begin
      random_traffic(60);
      wait (memory_outstanding > 4 || pending.size() == 0);
      invalidate(generation + 1);
      random_traffic(30);
      wait (memory_outstanding > 0 || pending.size() == 0);
      invalidate(generation + 1);
      wait_drained();
    end

    $display("invalidate: B response held by lite_bready with requests waiting");
    for (int round = 0; round < 3; round++) begin
      longint start;
      random_traffic(10 * round);
      cycles(5 * round);
      start = cycle;

      // Hold lite_bready low for 100 lite_clk cycles after lite_bvalid rises, since the drain may outlast the lag alone
      fork
        invalidate(generation + 1, 200, 100);
        begin
          wait (invalidate_pending);
          random_traffic(20);
        end
      join
      $display("invalidate: lite_bvalid %0d cycles after the write, B transfer %0d cycles after lite_bvalid",
               invalidate_bvalid_cycle - start, invalidate_b_cycle - invalidate_bvalid_cycle);
      if (invalidate_b_cycle - start < 400)
        fail($sformatf("bench error: invalidate B transfer %0d cycles after the write, before lite_bready rose",
                       invalidate_b_cycle - start));
      if (invalidate_b_cycle - invalidate_bvalid_cycle < 200)
        fail($sformatf("bench error: invalidate B transfer %0d cycles after lite_bvalid, not held by lite_bready",
                       invalidate_b_cycle - invalidate_bvalid_cycle));
      wait_drained();
    end
    $display("invalidate: %0d invalidates, picture generation %0d", invalidate_count, generation);
  endtask

  // Back-pressure, memory stalls and error responses

  task automatic test_backpressure();
    logic [31:0] status;
    bring_up();
    standard_tiles();
    check_register(STATUS, 32'h0, 32'h100, "STATUS.axi_error before errors");
    memory_depth = 24;
    interleave = 1;
    ar_stall_permille = 300;
    r_stall_permille = 300;
    row_ready_mode = 2;
    row_ready_permille = 700;

    $display("backpressure: row_ready spells, memory stalls, interleaved IDs");
    random_traffic(500);
    wait_drained();
    check_register(STATUS, 32'h0, 32'h100, "STATUS.axi_error with no error beat");

    $display("backpressure: one lane held for 3000 cycles");
    row_ready_mode = 3;
    random_traffic(200);
    cycles(3000);
    row_ready_mode = 2;
    wait_drained();

    $display("backpressure: error responses");
    error_permille = 30;
    random_traffic(200);
    wait_drained();
    error_permille = 0;
    cycles(8);
    if (memory_error_beats == 0)
      fail("no error beat was returned");
    check_register(STATUS, 32'h100, 32'h100, "STATUS.axi_error after error beats");
    lite_write(STATUS, 32'h100);
    check_register(STATUS, 32'h0, 32'h100, "STATUS.axi_error after its clear");
  endtask

  // Core reset alone

  task automatic test_reset_core();
    logic [31:0] value;
    longint start;
    bring_up();

    // The Interface's Resets: rows of requests accepted before a core reset are never returned. A row waits at
    // each lane with row_ready low; row_ready rises in the cycle in which rst_n falls, so a row is transferred at
    // the reset's first edge, and the monitor fails any row_valid in a later cycle of the reset.
    $display("reset_core: a row waiting at every lane as the reset's first edge comes");
    write_bounds(0, 0, 4095, 0, 4095);
    row_ready_mode = 4;
    for (int lane = 0; lane < 4; lane++)
      send(make_request(64 + 64 * lane, 64, 0, 0, 3, 3, 3, 0, 0, 0, lane));
    start = cycle;
    while (row_valid != 4'hF && cycle - start < 5000)
      @(posedge clk);
    if (row_valid != 4'hF)
      fail($sformatf("rows waiting at lanes %b only, 5000 cycles after the requests", row_valid));
    cycles(3);
    row_ready_mode = 0;
    core_reset_remaining = 16;
    wait_core_reset_done();
    if (rows_at_reset_edge != 4'hF)
      fail($sformatf("rows transferred at the reset's first edge at lanes %b, expected every lane",
                     rows_at_reset_edge));
    row_ready_mode = 0;
    wait_drained();
    standard_tiles();

    $display("reset_core: in mid-traffic");
    for (int round = 0; round < 4; round++) begin
      random_traffic(150);
      cycles(100 + $urandom % 700);
      core_reset(16);
      wait_drained();
    end
    check_register(CTRL, 32'h1, 32'h3, "CTRL.enable after a core reset");

    $display("reset_core: in each cycle of a register write");
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] data = {2'b0, 14'(400 + offset), 2'b0, 14'(300 + offset)};
      random_traffic(20);
      fork
        lite_write(BOUNDS + 12'd96, data);
        begin
          cycles(offset);
          core_reset(16);
        end
      join
      check_register(BOUNDS + 12'd96, data, 32'hFFFFFFFF, $sformatf("BOUNDS_X[12] written %0d cycles before a core reset", offset));
      data = $urandom;
      fork
        lite_write(REF_BASE + 12'h30, data);
        begin
          cycles(offset);
          core_reset(16);
        end
      join
      check_register(REF_BASE + 12'h30, data, 32'hFFFFFFFF, $sformatf("REF_BASE[12] written %0d cycles before a core reset", offset));
      configure(0);
      wait_drained();
    end

    $display("reset_core: in each cycle of a register read");
    for (int offset = 0; offset < 16; offset++) begin
      random_traffic(20);
      fork
        check_register(BOUNDS + 12'd8, {2'b0, bounds_now[1][27:14], 2'b0, bounds_now[1][13:0]}, 32'hFFFFFFFF,
                       $sformatf("BOUNDS_X[1] read %0d cycles before a core reset", offset));
        check_register(LUMA_STRIDE, register_shadow[int'(LUMA_STRIDE)], 32'hFFFF, "LUMA_STRIDE across a core reset");
        begin
          cycles(offset);
          core_reset(16);
        end
      join
      wait_drained();
    end

    $display("reset_core: request and register access in the first cycle after");
    for (int round = 0; round < 4; round++) begin
      random_traffic(30);
      cycles(round * 3);
      core_reset_remaining = 16;
      wait (core_reset_remaining == 0);
      fork
        check_register(BOUNDS + 12'd4, {2'b0, bounds_now[0][55:42], 2'b0, bounds_now[0][41:28]}, 32'hFFFFFFFF, "BOUNDS_Y[0] right after a core reset");
        if (round % 2)
          lite_write(BOUNDS + 12'd32, {2'b0, 14'(800 + round), 2'b0, 14'd700});
      join
      wait_drained();
    end
    random_traffic(100);
    wait_drained();
  endtask

  // Register reset alone

  task automatic restore();
    configure(0);
    set_enable(1);
  endtask

  task automatic test_reset_lite();
    logic [31:0] value;
    bring_up();
    standard_tiles();

    $display("reset_lite: in mid-traffic, then the same blocks again");
    for (int round = 0; round < 4; round++) begin
      logic [95:0] in_flight [$];
      random_traffic(150);
      cycles(150 + $urandom % 500);
      @(posedge clk iff lite_edge);
      lite_reset_remaining = 8;
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < lane_queue[lane].size(); i++)
          in_flight.push_back(lane_queue[lane][i].data);
      wait_lite_reset_done();
      lite_read(STATUS, value);
      if (lanes_pending() > 0 && !value[2])
        fail($sformatf("STATUS %08h after a register reset with requests in flight", value));
      check_register(LUMA_STRIDE, 32'h0, 32'hFFFF, "LUMA_STRIDE after a register reset");
      check_register(REF_BASE + 12'h4, 32'h0, 32'hFFFFFFFF, "REF_BASE[1] after a register reset");
      check_register(CTRL, 32'h0, 32'h3, "CTRL after a register reset");
      cycles(300);
      restore();
      foreach (in_flight[i])
        send({12'(next_tag()), in_flight[i][83:0]});
      $display("reset_lite: %0d requests were in flight", in_flight.size());
      wait_drained();
    end
    for (int e = 0; e < 4; e++)
      check_register(BOUNDS + 12'(8 * e + 4), {2'b0, bounds_now[e][55:42], 2'b0, bounds_now[e][41:28]}, 32'hFFFFFFFF,
                     "BOUNDS_Y kept through register resets");

    $display("reset_lite: in each cycle of a register write and read");
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] read_value;
      logic [31:0] data = {2'b0, 14'(500 + offset), 2'b0, 14'(200 + offset)};
      logic [31:0] old = {2'b0, bounds_now[13][27:14], 2'b0, bounds_now[13][13:0]};
      bit aborted;
      if (!bounds_written[13])
        old = data;
      random_traffic(10);
      fork
        lite_access(offset % 2 ? 0 : 2, BOUNDS + 12'd104, data, 4'hF, read_value, aborted);
        begin
          cycles(offset / 2);
          lite_reset(8);
        end
      join
      lite_read(BOUNDS + 12'd104, read_value);
      if (read_value != data && read_value != old)
        fail($sformatf("BOUNDS_X[13] reads %08h after a write cut by a register reset (old %08h, new %08h)",
                       read_value, old, data));
      write_bounds(13, 200 + offset, 500 + offset, 10, 20);
      restore();
      wait_drained();
    end

    $display("reset_lite: requests wait for enable, access in the first cycle after");
    random_traffic(40);
    cycles(60);
    lite_reset_remaining = 8;
    wait (lite_reset_remaining == 0);
    fork
      check_register(CTRL, 32'h0, 32'h3, "CTRL right after a register reset");
      cycles(400);
    join
    restore();
    wait_drained();
  endtask

  // Both resets, together and apart, from a random state

  task automatic test_reset_both();
    int offsets [12] = '{0, 0, -30, -16, -9, -3, 1, 2, 5, 15, 17, 40};
    $display("reset_both: both resets from a random state, inputs random until the last reset cycles");
    cycles(12);
    scramble = 0;
    req_valid <= 0;
    row_ready <= '0;
    lite_awvalid <= 0;
    lite_wvalid <= 0;
    lite_arvalid <= 0;
    lite_bready <= 0;
    lite_rready <= 0;
    bring_up();
    standard_tiles();
    random_traffic(100);
    wait_drained();

    foreach (offsets[i]) begin
      $display("reset_both: register reset %0d cycles after the core reset", offsets[i]);
      random_traffic(120);
      cycles(50 + $urandom % 300);
      @(posedge clk iff lite_edge);
      if (offsets[i] < 0) begin
        lite_reset_remaining = 8;
        cycles(-offsets[i]);
        core_reset_remaining = 16;
      end else begin
        core_reset_remaining = 16;
        cycles(offsets[i]);
        lite_reset_remaining = 8;
      end
      wait_core_reset_done();
      wait_lite_reset_done();
      check_register(CTRL, 32'h0, 32'h3, "CTRL after both resets");
      while (lanes_pending() > 0 || memory_outstanding > 0)
        @(posedge clk);
      cycles(20);
      check_register(STATUS, 32'h0, 32'h7, "STATUS once the engine is empty after both resets");
      restore();
      wait_drained();
    end

    // The resets may overlap: a core reset that begins 6 clk cycles into a register reset of an idle engine. The
    // register reset's flush ends while the lanes are still held by their reset pipelines, so its clear meets
    // lanes in reset; every port is then to behave as specified.
    $display("reset_both: a core reset 6 clk cycles into a register reset of an idle engine");
    begin
      logic [31:0] value;
      longint start;
      wait_idle();
      @(negedge clk);
      lite_reset_remaining = 8;
      // lite_rst_n is driven low at a lite_clk edge D and seen low from the clk edge after it; rst_n is driven low
      // at D + 5 and sampled low from D + 6. The counts are set between edges, so that the monitor reads them at
      // the next edge in any process order.
      @(posedge clk);
      while (lite_rst_n)
        @(posedge clk);
      cycles(3);
      @(negedge clk);
      core_reset_remaining = 16;
      wait_core_reset_done();
      wait_lite_reset_done();
      configure(0);
      start = cycle;
      value = 32'h4;
      while (value[2] && cycle - start < 2000)
        lite_read(STATUS, value);
      if (value[2])
        fail("STATUS.flushing still set 2000 cycles after both resets");
      set_enable(1);
      random_traffic(100);
      wait_drained();
    end
  endtask

  // Equal vectors on both references and on Cb and Cr

  task automatic test_refs();
    longint start;
    longint rows_before;
    bring_up();
    standard_tiles();
    $display("refs: equal vectors on both references, Cb and Cr of each block");
    rows_before = rows_checked;
    first_accept_cycle = -1;
    for (int block = 0; block < 256; block++) begin
      int column = block % 4;
      int bx = 640 + 128 * column + 8 * ((block / 4) % 16);
      int by = 256 + 8 * (block / 64);
      int mv_x = block % 7 - 3;
      int mv_y = block % 5 - 2;
      for (int r = 0; r < 2; r++)
        send(make_request(bx, by, mv_x, mv_y, 2, 2, 3, 0, 2 * (block % 2) + r, column, column));
      for (int r = 0; r < 2; r++)
        for (int plane = 1; plane < 3; plane++)
          send(make_request(bx / 2, by / 2, mv_x >>> 1, mv_y >>> 1, 1, 1, 1, plane, 2 * (block % 2) + r, column, column));
    end
    wait_drained();
    $display("FIGURE equal_vector_rows_per_kcycle %0d",
             (rows_checked - rows_before) * 1000 / (last_row_cycle - first_accept_cycle + 1));

    $display("refs: lines that share their low index bits, with evictions and row_ready spells");
    write_bounds(10, 0, 4095, 0, 2047);
    row_ready_mode = 2;
    row_ready_permille = 800;
    for (int i = 0; i < 400; i++) begin
      int column = $urandom % 16;
      int line_row = $urandom % 16;
      send(make_request(64 * column + 1 + $urandom % 27, 32 * line_row + 1, 0, 0, 0, 0, 0, 0, i % 2, 10, 4 * ($urandom % 4) + (i / 100)));
    end
    wait_drained();
    row_ready_mode = 0;

    $display("refs: one reference slot read through two tiles and sixteen slots");
    for (int i = 0; i < 64; i++) begin
      int column = i % 4;
      send(make_request(700 + 128 * column, 300, 2, 2, 2, 2, 3, 0, i % 16, column, column));
      send(make_request(700 + 128 * column, 300, 2, 2, 2, 2, 3, 0, (i + 1) % 16, column, column + 4));
    end
    wait_drained();
    test_slot_conflicts();
  endtask

  // Slot conflicts and fill hazards of the lane caches

  // Make a request of 3 by 3 samples inside one line of tile entry 10
  function automatic logic [95:0] line_request(int column, int line_row, int offset, int plane, int ref_slot, int lane);
    return make_request(32 * column + offset, 4 * line_row + 1, 0, 0, 0, 0, 0, plane, ref_slot, 10, lane);
  endfunction

  task automatic test_slot_conflicts();
    logic [31:0] value;
    int depth;
    write_bounds(10, 0, 4095, 0, 2047);

    $display("refs: request on the line that the previous request's miss evicts");
    for (int round = 0; round < 16; round++) begin
      int lane = round % 4;
      int plane = round % 3;
      int ref_slot = round / 4;
      int column = 8 + 3 * round;
      int line_row = 20 + 5 * round;
      logic [95:0] resident = line_request(column, line_row, 5, plane, ref_slot, lane);
      logic [95:0] evicting;

      // Evict with the line two columns over, which shares the slot, or in odd rounds with the right line of a two-line request
      evicting = round % 2 ? make_request(32 * column + 62, 4 * line_row + 1, 0, 0, 1, 0, 0, plane, ref_slot, 10, lane)
                           : line_request(column + 2, line_row, 9, plane, ref_slot, lane);
      send(resident);
      wait_drained();
      send(evicting);
      send({12'(next_tag()), resident[83:0]});
      wait_drained();
    end

    $display("refs: full queues of lines on one slot with row_ready low");
    for (int round = 0; round < 2; round++) begin
      row_ready_mode = 4;
      for (int i = 0; i < 48; i++) begin
        int lane = i % 4;
        int line = (i / 4 + round) % 4;
        send(line_request(12 + 6 * lane + 2 * (line % 2), 40 + 8 * (line / 2), 3 + i % 20, 0, 2, lane));
      end
      cycles(300);
      if (pending.size() == 0)
        fail("bench error: the lane queues did not fill with row_ready low");
      row_ready_mode = round == 0 ? 0 : 1;
      row_ready_permille = 500;
      wait_drained();
    end
    row_ready_mode = 0;

    $display("refs: rows streaming on resident lines while the next request's line fills");
    lite_read(PARAM, value);
    depth = int'(value[4:0]);
    memory_latency = 30;
    for (int lane = 0; lane < 4; lane++)
      send(make_request(645, 263, 0, 0, 3, 3, 3, 0, 0, 10, lane));
    wait_drained();
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int column = 21 + 2 * (4 * round + lane);

        // Stream a queue of hits while the line fills, so that its last row is read straight after them
        for (int i = 0; i < depth - 1 - (round + lane) % 3; i++)
          send(make_request(645, 263, 0, 0, 3, 3, 3, 0, 0, 10, lane));
        send(make_request(32 * column + 20, 4 * (66 + round % 2) + 1, 0, 0, 2, 0, 0, 0, 0, 10, lane));
      end
      wait_drained();
    end
    memory_latency = 100;
  endtask

  // Random mix

  task automatic test_seed_random();
    int steps = 30;
    memory_latency = 20 + $urandom % 130;
    interleave = $urandom % 2;
    ar_stall_permille = $urandom % 300;
    r_stall_permille = $urandom % 300;
    row_ready_mode = $urandom % 3;
    row_ready_permille = 500 + $urandom % 500;
    lite_random_lag = 1;
    $display("seed_random: memory latency %0d, interleave %0d, stalls %0d/%0d, row_ready mode %0d",
             memory_latency, interleave, ar_stall_permille, r_stall_permille, row_ready_mode);
    bring_up();
    random_layout();
    for (int column = 0; column < 4; column++)
      random_bounds(column);
    for (int step = 0; step < steps; step++) begin
      int action = $urandom % 16;
      case (action)
        0: begin
          $display("seed_random: core reset");
          cycles($urandom % 200);
          core_reset(16 + $urandom % 4);
        end
        1: begin
          $display("seed_random: register reset");
          cycles($urandom % 200);
          lite_reset(8 + $urandom % 3);
          random_layout();
          set_enable(1);
        end
        2: begin
          $display("seed_random: invalidate");
          cycles($urandom % 200);
          invalidate(generation + 1);
        end
        3: begin
          $display("seed_random: bounds write");
          cycles($urandom % 100);
          random_bounds($urandom % 4);
        end
        4: begin
          error_permille = error_permille ? 0 : 20;
        end
        5: begin
          $display("seed_random: new layout");
          wait_drained();
          random_layout();

          // Lines are cached by position and not by address, so a new layout needs an invalidate
          invalidate(generation);
        end
        default: begin
          random_traffic(10 + $urandom % 60, 20);
          cycles($urandom % 300);
        end
      endcase
    end
    wait_drained();
  endtask

  task automatic random_layout();
    lite_write(LUMA_STRIDE, 200 + $urandom % 400);
    lite_write(CHROMA_STRIDE, 100 + $urandom % 200);
    lite_write(CB_OFFSET, $urandom);
    lite_write(CR_OFFSET, $urandom);
    for (int n = 0; n < 16; n++)
      lite_write(REF_BASE + 12'(4 * n), $urandom);
  endtask

  task automatic random_bounds(int entry);
    int x_min = 64 + $urandom % 4000;
    int y_min = 64 + $urandom % 2000;
    int width = $urandom % 4 == 0 ? 1 + $urandom % 8 : 16 + $urandom % 300;
    int height = $urandom % 4 == 0 ? 1 + $urandom % 8 : 16 + $urandom % 300;
    write_bounds(entry, x_min, x_min + width - 1, y_min, y_min + height - 1);
  endtask

  // Run control

  task automatic finish_run();
    wait_drained();
    cycles(20);
    if (lanes_pending() != 0)
      fail($sformatf("%0d requests still owe rows at the end", lanes_pending()));
    if (minimum_rows < 0)
      minimum_rows = rows_promised - rows_flushed;
    if (rows_checked < minimum_rows)
      fail($sformatf("%0d rows seen, expected at least %0d", rows_checked, minimum_rows));
    $display("summary: %0d cycles, %0d requests, %0d rows (%0d compared, %0d open), %0d reads (%0d unchecked), %0d error beats",
             cycle, requests_accepted, rows_checked, rows_data_checked, rows_open, reads_issued, reads_unchecked,
             memory_error_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", memory_latency));
    void'($value$plusargs("outstanding=%d", memory_depth));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("superblocks=%d", superblocks));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_lines=%d", error_lines));
    void'($urandom(seed));
    for (int e = 0; e < 64; e++) begin
      bounds_written[e] = 0;
      bounds_pending[e] = 0;
    end
    layout_shadow = '0;
    if (test_name == "reset_both")
      scramble = 1;
    $display("test %s, seed %0d, clk period %0.3f ns, memory latency %0d", test_name, seed, period_ns,
             memory_latency);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "cases": test_cases();
      "edges": test_edges();
      "regs": test_regs();
      "invalidate": test_invalidate();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "reset_both": test_reset_both();
      "refs": test_refs();
      "seed_random": test_seed_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    longint last_rows = 0;
    longint quiet = 0;
    forever begin
      cycles(1000);
      if ((rows_checked == last_rows && lanes_pending() > 0) ||
          (pending.size() > 0 && cycle - last_accept_cycle > 1000 && core_armed && enable_shadow))
        quiet += 1000;
      else
        quiet = 0;
      last_rows = rows_checked;
      if (cycle > watchdog_cycles || quiet >= 20000) begin
        $display("BENCH FAIL: watchdog at cycle %0d (%0d requests owe rows, %0d unsent, %0d reads outstanding)",
                 cycle, lanes_pending(), pending.size(), memory_outstanding);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
