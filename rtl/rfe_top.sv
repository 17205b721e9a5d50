// Daventry-RFE top level

module rfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic [3:0]   row_valid,
  input  logic [3:0]   row_ready,
  output logic [959:0] row_data,
  output logic [47:0]  row_tag,
  output logic [3:0]   row_last,

  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [11:0]  lite_awaddr,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [11:0]  lite_araddr,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int LANE_QUEUE_DEPTH = rfe_lane_pkg::LANE_QUEUE_DEPTH;
  localparam int LANES = 4;

  // Core reset: one stage for the top, two more in front of each lane
  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  rfe_reset_pipe #(
    .STAGES(1)
  ) u_reset_top (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // Configuration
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
  logic [3:0]   bad_plane_event;

  // Bounds access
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

  // Dispatch
  logic [3:0]   disp_valid;
  logic [1:0][151:0] disp_data;
  logic [3:0]   disp_credit;
  logic         credits_full;

  // Lane control and misses
  logic [3:0]   ctl_idle;
  logic [3:0]   miss_valid;
  logic [3:0]   miss_ready;
  logic [15:0]  miss_ref;
  logic [7:0]   miss_plane;
  logic [35:0]  miss_col;
  logic [47:0]  miss_row;
  logic [23:0]  miss_slot;
  logic [3:0]   fill_valid;
  logic [23:0]  fill_slot;
  logic [11:0]  fill_beat;
  logic [255:0] fill_data;

  // Edge stores
  logic [3:0]   edge_req_valid;
  logic [3:0]   edge_req_ready;
  logic [15:0]  edge_req_ref;
  logic [7:0]   edge_req_plane;
  logic [7:0]   edge_req_side;
  logic [55:0]  edge_req_fixed;
  logic [55:0]  edge_req_start;
  logic [11:0]  edge_req_words;
  logic [55:0]  edge_req_low;
  logic [55:0]  edge_req_high;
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

  rfe_lite_regs #(
    .LANE_QUEUE_DEPTH(LANE_QUEUE_DEPTH),
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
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
    .reg_rst_n(reg_rst_n),
    .enable(enable),
    .luma_stride(luma_stride),
    .chroma_stride(chroma_stride),
    .cb_offset(cb_offset),
    .cr_offset(cr_offset),
    .ref_base(ref_base),
    .core_rst_n(core_rst_n),
    .engine_idle(engine_idle),
    .axi_error_event(axi_error_event),
    .bad_plane_event(bad_plane_event),
    .hold(hold),
    .ctl_clear(ctl_clear),
    .bounds_valid(bounds_valid),
    .bounds_write(bounds_write),
    .bounds_y(bounds_y),
    .bounds_entry(bounds_entry),
    .bounds_wdata(bounds_wdata),
    .bounds_done(bounds_done),
    .bounds_rdata(bounds_rdata)
  );

  rfe_bounds u_bounds (
    .clk(clk),
    .reg_rst_n(reg_rst_n),
    .read_valid(bounds_read),
    .read_entry(bounds_read_entry),
    .read_x(bounds_x),
    .read_y(bounds_y_data),
    .access_valid(bounds_valid),
    .access_write(bounds_write),
    .access_y(bounds_y),
    .access_entry(bounds_entry),
    .access_wdata(bounds_wdata),
    .access_claim(bounds_claim),
    .access_done(bounds_done),
    .access_rdata(bounds_rdata)
  );

  rfe_dispatch #(
    .LANE_QUEUE_DEPTH(LANE_QUEUE_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .lanes_released(&lane_rst_n),
    .enable(enable),
    .hold(hold),
    .bounds_claim(bounds_claim),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .bounds_read(bounds_read),
    .bounds_entry(bounds_read_entry),
    .bounds_x(bounds_x),
    .bounds_y(bounds_y_data),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_credit(disp_credit),
    .credits_full(credits_full)
  );

  rfe_axi_read u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ref_base(ref_base),
    .cb_offset(cb_offset),
    .cr_offset(cr_offset),
    .luma_stride(luma_stride),
    .chroma_stride(chroma_stride),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_ref(miss_ref),
    .miss_plane(miss_plane),
    .miss_col(miss_col),
    .miss_row(miss_row),
    .miss_slot(miss_slot),
    .edge_read_valid(edge_read_valid),
    .edge_read_ready(edge_read_ready),
    .edge_read_ref(edge_read_ref),
    .edge_read_plane(edge_read_plane),
    .edge_read_col(edge_read_col),
    .edge_read_row(edge_read_row),
    .edge_read_offset(edge_read_offset),
    .edge_read_long(edge_read_long),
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
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .edge_beat_valid(edge_beat_valid),
    .spare_wanted(spare_wanted),
    .spare_data(spare_data),
    .reads_none(reads_none),
    .axi_error_event(axi_error_event)
  );

  // Fill transport stage: one register stage between the AXI4 master and the lanes' fill ports
  // The lanes stand in a column whose fill pins lie on their north edges, up to 400 um from the master's fill
  // registers in the west column; the floorplan in the architecture provides this stage if placed timing needs it,
  // and top-14's sign-off run missed setup by 325.6 ps at SS on these paths. The edge stores beside the master
  // keep the unstaged beats. A lane's line stays pending, and the lane busy, until its last beat arrives, so the
  // engine's idle state waits for beats in this stage.
  logic [3:0]        lane_fill_valid;
  logic [23:0]       lane_fill_slot;
  logic [11:0]       lane_fill_beat;
  logic [1:0][255:0] lane_fill_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_fill_valid <= 4'd0;
    end else begin
      lane_fill_valid <= fill_valid;
    end
  end

  // Gate each lane's slot and beat on its own valid
  // Under the one gate, the slot registers stood beside their lanes up to 360 um apart, and that gate's tree
  // reached them through repair repeaters: 332.8 ps of clock slew at TT in top-15's sign-off run, and 730 ps of
  // clock latency at FF on top-16's routed layout (hold -197.7 ps before the closing stage).
  for (genvar lane = 0; lane < 4; lane++) begin : g_fill_lane
    logic lane_clock;

    rfe_clock_gate u_gate (
      .clk(clk),
      .enable(fill_valid[lane]),
      .scan_en(scan_en),
      .gclk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_fill_slot[6*lane +: 6] <= fill_slot[6*lane +: 6];
      lane_fill_beat[3*lane +: 3] <= fill_beat[3*lane +: 3];
    end
  end

  // One copy of the data for each pair of lanes, lanes 0 and 1 from copy 0, lanes 2 and 3 from copy 1
  // A single copy broadcast to the four lanes stood between lanes 1 and 2, and its nets to lane 0's pins crossed
  // two lanes: -142.4 ps at SS in top-17's sign-off run. Only the 10-bit samples are staged; the master sends
  // container bits 5:0 as zeros. The floorplan places each copy beside the fill pins of lane 1 or lane 2, and
  // the other lane of its pair takes its data across its own lane. A copy for each lane would add 320 registers
  // to the clk domain, and the three clk scan chains of the top's own registers (at most 1,600 each in the
  // specification) held 4,785 of them on top-24 (1,703 a chain with the four copies on top-25's first floorplan).
  for (genvar pair = 0; pair < 2; pair++) begin : g_fill_pair
    logic pair_clock;

    rfe_clock_gate u_gate (
      .clk(clk),
      .enable(fill_valid[2*pair] | fill_valid[2*pair + 1]),
      .scan_en(scan_en),
      .gclk(pair_clock)
    );

    for (genvar sample = 0; sample < 16; sample++) begin : g_sample
      always_ff @(posedge pair_clock) begin
        lane_fill_data[pair][16*sample + 6 +: 10] <= fill_data[16*sample + 6 +: 10];
      end

      assign lane_fill_data[pair][16*sample +: 6] = 6'd0;
    end
  end

  // Each lane's idle flag is registered beside it
  // Lane 3's ctl_idle crossed the die into the register block's read-back and drain logic: -97.6 ps at SS in
  // top-17's sign-off run. A lane turns busy only through a dispatch, and the dispatcher's credits are short from
  // the acceptance of that request until the lane frees its queue entry, with ctl_idle low while the entry is held;
  // so the engine is never seen idle one cycle late while busy. The drain also waits for four quiet cycles.
  logic [3:0] lane_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_idle <= 4'd0;
    end else begin
      lane_idle <= ctl_idle;
    end
  end

  // Beats are counted, so RLAST is not used; the top's chains are stitched by the flow
  logic unused_inputs;
  assign unused_inputs = ^{axi_rlast, scan_in[3:0]};

  // Each edge store's idle flag is registered beside it, as the lanes' are
  // Lane 0's edge-store busy flag crossed the die into the register block's read-back: -55.2 ps at SS in top-27's
  // sign-off run, the design's worst path. A store turns busy only by taking a lane's edge request, which the lane
  // makes while it holds a queue entry, so the dispatcher's credits are short from before the store turns busy until
  // after it; the engine is never seen idle a cycle late while a store is busy, and the clear's assertion below
  // checks the stores' own flags.
  logic [3:0] store_idle_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      store_idle_seen <= 4'd0;
    end else begin
      store_idle_seen <= store_idle;
    end
  end

  // Nothing may be in flight for a clear
  assign engine_idle = credits_full & (&lane_idle) & (&store_idle_seen) & reads_none;

  assign scan_out[3:0] = 4'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rfe_reset_pipe #(
      .STAGES(2)
    ) u_reset_lane (
      .clk(clk),
      .rst_n_in(core_rst_n),
      .rst_n_out(lane_rst_n[lane])
    );

    rfe_edge_store u_edge_store (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .ctl_clear(ctl_clear),
      .edge_req_valid(edge_req_valid[lane]),
      .edge_req_ready(edge_req_ready[lane]),
      .edge_req_ref(edge_req_ref[4*lane +: 4]),
      .edge_req_plane(edge_req_plane[2*lane +: 2]),
      .edge_req_side(edge_req_side[2*lane +: 2]),
      .edge_req_fixed(edge_req_fixed[14*lane +: 14]),
      .edge_req_start(edge_req_start[14*lane +: 14]),
      .edge_req_words(edge_req_words[3*lane +: 3]),
      .edge_req_low(edge_req_low[14*lane +: 14]),
      .edge_req_high(edge_req_high[14*lane +: 14]),
      .edge_data_valid(edge_data_valid[lane]),
      .edge_data(edge_data[80*lane +: 80]),
      .read_valid(edge_read_valid[lane]),
      .read_ready(edge_read_ready[lane]),
      .read_ref(edge_read_ref[4*lane +: 4]),
      .read_plane(edge_read_plane[2*lane +: 2]),
      .read_row(edge_read_row[12*lane +: 12]),
      .read_col(edge_read_col[9*lane +: 9]),
      .read_offset(edge_read_offset[3*lane +: 3]),
      .read_long(edge_read_long[lane]),
      .beat_valid(edge_beat_valid[lane]),
      .beat_data(fill_data),
      .spare_wanted(spare_wanted[lane]),
      .spare_data(spare_data),
      .idle(store_idle[lane])
    );
  end

  // Rows stop at the reset's first edge
  // A lane's registers are reset two edges after the top's reset stage, at the end of u_reset_lane, so a lane could
  // offer rows in the two cycles after the first edge at which rst_n is low. Each lane's row_valid leaves through a
  // gate on a reset stage of its own, which samples rst_n as the top's stage does: low from the cycle after that
  // edge until rst_n is high again, by which time the lane is in reset and holds row_valid low until its release.
  // Stages of their own, so that each gate stands beside its lane's row ports and not at the top's reset fan-out.
  logic [3:0] lane_row_valid;
  logic [3:0] row_rst_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_gate
    rfe_reset_pipe #(
      .STAGES(1)
    ) u_reset_rows (
      .clk(clk),
      .rst_n_in(rst_n),
      .rst_n_out(row_rst_n[lane])
    );

    assign row_valid[lane] = lane_row_valid[lane] & row_rst_n[lane];
  end

  // Lanes, each on its own four scan chains
  rfe_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .disp_valid(disp_valid[0]),
    .disp_data(disp_data[0]),
    .disp_credit(disp_credit[0]),
    .ctl_clear(ctl_clear),
    .ctl_idle(ctl_idle[0]),
    .ctl_bad_plane(bad_plane_event[0]),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_ref(miss_ref[3:0]),
    .miss_plane(miss_plane[1:0]),
    .miss_col(miss_col[8:0]),
    .miss_row(miss_row[11:0]),
    .miss_slot(miss_slot[5:0]),
    .fill_valid(lane_fill_valid[0]),
    .fill_slot(lane_fill_slot[5:0]),
    .fill_beat(lane_fill_beat[2:0]),
    .fill_data(lane_fill_data[0]),
    .edge_req_valid(edge_req_valid[0]),
    .edge_req_ready(edge_req_ready[0]),
    .edge_req_ref(edge_req_ref[3:0]),
    .edge_req_plane(edge_req_plane[1:0]),
    .edge_req_side(edge_req_side[1:0]),
    .edge_req_fixed(edge_req_fixed[13:0]),
    .edge_req_start(edge_req_start[13:0]),
    .edge_req_words(edge_req_words[2:0]),
    .edge_req_low(edge_req_low[13:0]),
    .edge_req_high(edge_req_high[13:0]),
    .edge_data_valid(edge_data_valid[0]),
    .edge_data(edge_data[79:0]),
    .row_valid(lane_row_valid[0]),
    .row_ready(row_ready[0]),
    .row_data(row_data[239:0]),
    .row_tag(row_tag[11:0]),
    .row_last(row_last[0])
  );

  rfe_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .disp_valid(disp_valid[1]),
    .disp_data(disp_data[0]),
    .disp_credit(disp_credit[1]),
    .ctl_clear(ctl_clear),
    .ctl_idle(ctl_idle[1]),
    .ctl_bad_plane(bad_plane_event[1]),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_ref(miss_ref[7:4]),
    .miss_plane(miss_plane[3:2]),
    .miss_col(miss_col[17:9]),
    .miss_row(miss_row[23:12]),
    .miss_slot(miss_slot[11:6]),
    .fill_valid(lane_fill_valid[1]),
    .fill_slot(lane_fill_slot[11:6]),
    .fill_beat(lane_fill_beat[5:3]),
    .fill_data(lane_fill_data[0]),
    .edge_req_valid(edge_req_valid[1]),
    .edge_req_ready(edge_req_ready[1]),
    .edge_req_ref(edge_req_ref[7:4]),
    .edge_req_plane(edge_req_plane[3:2]),
    .edge_req_side(edge_req_side[3:2]),
    .edge_req_fixed(edge_req_fixed[27:14]),
    .edge_req_start(edge_req_start[27:14]),
    .edge_req_words(edge_req_words[5:3]),
    .edge_req_low(edge_req_low[27:14]),
    .edge_req_high(edge_req_high[27:14]),
    .edge_data_valid(edge_data_valid[1]),
    .edge_data(edge_data[159:80]),
    .row_valid(lane_row_valid[1]),
    .row_ready(row_ready[1]),
    .row_data(row_data[479:240]),
    .row_tag(row_tag[23:12]),
    .row_last(row_last[1])
  );

  rfe_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .disp_valid(disp_valid[2]),
    .disp_data(disp_data[1]),
    .disp_credit(disp_credit[2]),
    .ctl_clear(ctl_clear),
    .ctl_idle(ctl_idle[2]),
    .ctl_bad_plane(bad_plane_event[2]),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_ref(miss_ref[11:8]),
    .miss_plane(miss_plane[5:4]),
    .miss_col(miss_col[26:18]),
    .miss_row(miss_row[35:24]),
    .miss_slot(miss_slot[17:12]),
    .fill_valid(lane_fill_valid[2]),
    .fill_slot(lane_fill_slot[17:12]),
    .fill_beat(lane_fill_beat[8:6]),
    .fill_data(lane_fill_data[1]),
    .edge_req_valid(edge_req_valid[2]),
    .edge_req_ready(edge_req_ready[2]),
    .edge_req_ref(edge_req_ref[11:8]),
    .edge_req_plane(edge_req_plane[5:4]),
    .edge_req_side(edge_req_side[5:4]),
    .edge_req_fixed(edge_req_fixed[41:28]),
    .edge_req_start(edge_req_start[41:28]),
    .edge_req_words(edge_req_words[8:6]),
    .edge_req_low(edge_req_low[41:28]),
    .edge_req_high(edge_req_high[41:28]),
    .edge_data_valid(edge_data_valid[2]),
    .edge_data(edge_data[239:160]),
    .row_valid(lane_row_valid[2]),
    .row_ready(row_ready[2]),
    .row_data(row_data[719:480]),
    .row_tag(row_tag[35:24]),
    .row_last(row_last[2])
  );

  rfe_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .disp_valid(disp_valid[3]),
    .disp_data(disp_data[1]),
    .disp_credit(disp_credit[3]),
    .ctl_clear(ctl_clear),
    .ctl_idle(ctl_idle[3]),
    .ctl_bad_plane(bad_plane_event[3]),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_ref(miss_ref[15:12]),
    .miss_plane(miss_plane[7:6]),
    .miss_col(miss_col[35:27]),
    .miss_row(miss_row[47:36]),
    .miss_slot(miss_slot[23:18]),
    .fill_valid(lane_fill_valid[3]),
    .fill_slot(lane_fill_slot[23:18]),
    .fill_beat(lane_fill_beat[11:9]),
    .fill_data(lane_fill_data[1]),
    .edge_req_valid(edge_req_valid[3]),
    .edge_req_ready(edge_req_ready[3]),
    .edge_req_ref(edge_req_ref[15:12]),
    .edge_req_plane(edge_req_plane[7:6]),
    .edge_req_side(edge_req_side[7:6]),
    .edge_req_fixed(edge_req_fixed[55:42]),
    .edge_req_start(edge_req_start[55:42]),
    .edge_req_words(edge_req_words[11:9]),
    .edge_req_low(edge_req_low[55:42]),
    .edge_req_high(edge_req_high[55:42]),
    .edge_data_valid(edge_data_valid[3]),
    .edge_data(edge_data[319:240]),
    .row_valid(lane_row_valid[3]),
    .row_ready(row_ready[3]),
    .row_data(row_data[959:720]),
    .row_tag(row_tag[47:36]),
    .row_last(row_last[3])
  );

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A clear reaches the lanes only while each of them is idle, and the edge stores only while each is idle, as the
  // drain rules in the specification state; the engine's idle flag reads the lanes' flags a cycle late
  // The resets are independent: a register reset's flush counts a core reset as drained, so its clear may meet a
  // lane that its reset pipeline still holds, or the lane in the cycle after its release, when the lane's registered
  // idle flag still has its reset value. The lane's reset empties it, so such a clear is harmless; only those
  // lanes are exempt, and every other clear is checked. The flags are read by assertions only, as reset_seen is.
  bit [3:0] lane_rst_seen = 4'd0;

  always_ff @(posedge clk) begin
    lane_rst_seen <= lane_rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && core_rst_n && ctl_clear) begin
      assert (&(ctl_idle | ~lane_rst_n | ~lane_rst_seen));
      assert (&store_idle);
    end
  end

  // A store turns busy only while the dispatcher's credits are short, so the engine's idle flag is low in the cycle
  // in which a store's registered idle flag still reads idle
  always_ff @(posedge clk) begin
    if (reset_seen && core_rst_n) begin
      assert (!((|(store_idle_seen & ~store_idle)) && credits_full));
    end
  end

endmodule
