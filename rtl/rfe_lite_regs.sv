// AXI4-Lite register block

module rfe_lite_regs #(
  parameter int LANE_QUEUE_DEPTH = rfe_lane_pkg::LANE_QUEUE_DEPTH,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         scan_en,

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

  output logic         reg_rst_n,
  output logic         enable,
  output logic [15:0]  luma_stride,
  output logic [15:0]  chroma_stride,
  output logic [31:0]  cb_offset,
  output logic [31:0]  cr_offset,
  output logic [511:0] ref_base,

  input  logic         core_rst_n,
  input  logic         engine_idle,
  input  logic         axi_error_event,
  input  logic [3:0]   bad_plane_event,
  output logic         hold,
  output logic         ctl_clear,

  output logic         bounds_valid,
  output logic         bounds_write,
  output logic         bounds_y,
  output logic [5:0]   bounds_entry,
  output logic [27:0]  bounds_wdata,
  input  logic         bounds_done,
  input  logic [27:0]  bounds_rdata
);

  localparam int CONFIG_SLOTS = 20;
  localparam int QUIET_CYCLES = 4;

  // lite_clk side

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        request_busy;
  logic        request_toggle;
  logic        request_write;
  logic        ack_seen;
  logic        ack_toggle;
  logic [31:0] read_data;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        issue_write;
  logic        issue_read;
  logic        acked;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take = lite_awvalid & lite_awready;
  assign w_take = lite_wvalid & lite_wready;
  assign ar_take = lite_arvalid & lite_arready;

  // Serve one access at a time, a write first when both came together
  assign issue_write = ~request_busy & ~lite_bvalid & ~lite_rvalid & aw_full & w_full;
  assign issue_read = ~request_busy & ~lite_bvalid & ~lite_rvalid & ar_full & ~aw_full;
  assign acked = request_busy & (ack_toggle != ack_seen);

  assign aw_full_next = (aw_full | aw_take) & ~(acked & request_write);
  assign w_full_next = (w_full | w_take) & ~(acked & request_write);
  assign ar_full_next = (ar_full | ar_take) & ~(acked & ~request_write);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      lite_awready <= 1'b0;
      lite_wready <= 1'b0;
      lite_arready <= 1'b0;
      request_busy <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      ack_seen <= 1'b0;
      lite_bvalid <= 1'b0;
      lite_rvalid <= 1'b0;
      lite_rdata <= 32'd0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      lite_awready <= ~aw_full_next & ~ar_full_next;
      lite_arready <= ~aw_full_next & ~ar_full_next;
      lite_wready <= ~w_full_next;

      if (issue_write || issue_read) begin
        request_busy <= 1'b1;
        request_toggle <= ~request_toggle;
        request_write <= issue_write;
      end

      if (acked) begin
        request_busy <= 1'b0;
        ack_seen <= ack_toggle;
      end

      if (acked && request_write) begin
        lite_bvalid <= 1'b1;
      end else if (lite_bready) begin
        lite_bvalid <= 1'b0;
      end

      if (acked && !request_write) begin
        lite_rvalid <= 1'b1;
        lite_rdata <= read_data;
      end else if (lite_rready) begin
        lite_rvalid <= 1'b0;
      end
    end
  end

  // Hold the access fields until the acknowledge
  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_word <= lite_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= lite_wdata;
      w_strb <= lite_wstrb;
    end
    if (ar_take) begin
      ar_word <= lite_araddr[11:2];
    end
  end

  assign lite_bresp = 2'b00;
  assign lite_rresp = 2'b00;

  // Byte lanes of an address are not decoded
  logic unused_address;
  assign unused_address = ^{lite_awaddr[1:0], lite_araddr[1:0]};

  // Register reset for the clk side; one lite_clk flop, timed as a full clk period
  always_ff @(posedge lite_clk) begin
    reg_rst_n <= lite_rst_n;
  end

  // clk side

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_BOUNDS,
    SERVE_CLEAR,
    SERVE_RESPOND
  } serve_state_t;

  serve_state_t serve_state;
  logic        request_seen;
  logic        request_new;
  logic [9:0]  word;
  logic        write_now;
  logic        read_now;
  logic        is_ctrl;
  logic        is_status;
  logic        is_param;
  logic        is_bounds;
  logic        start_invalidate;
  logic        axi_error;
  logic        bad_plane;
  logic        flushing;
  logic        invalidating;
  logic        draining;
  logic        waiting;
  logic        b_done;
  logic        drained;
  logic        clear_fire;
  logic [1:0]  quiet_count;
  logic [31:0] status_word;
  logic [31:0] param_word;
  logic [31:0] register_word;
  logic [31:0] config_word [CONFIG_SLOTS];

  assign request_new = (request_toggle != request_seen) & (serve_state == SERVE_IDLE);
  assign word = request_write ? aw_word : ar_word;
  assign write_now = request_new & request_write;
  assign read_now = request_new & ~request_write;

  // Decode the word address
  assign is_ctrl = word == 10'd0;
  assign is_status = word == 10'd1;
  assign is_param = word == 10'd2;
  assign is_bounds = word[9:7] == 3'b100;
  assign start_invalidate = write_now & is_ctrl & w_strb[0] & w_data[1];

  // Serve an access and acknowledge it
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      serve_state <= SERVE_IDLE;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      bounds_valid <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (request_new) begin
        request_seen <= request_toggle;
      end

      if (write_now && is_ctrl && w_strb[0]) begin
        enable <= w_data[0];
      end

      case (serve_state)
        SERVE_IDLE: begin
          if (request_new && is_bounds) begin
            serve_state <= SERVE_BOUNDS;
            bounds_valid <= 1'b1;
          end else if (start_invalidate) begin
            serve_state <= SERVE_CLEAR;
          end else if (request_new) begin
            ack_toggle <= ~ack_toggle;
          end
        end
        SERVE_BOUNDS: begin
          if (bounds_done) begin
            serve_state <= SERVE_IDLE;
            bounds_valid <= 1'b0;
            ack_toggle <= ~ack_toggle;
          end
        end
        SERVE_CLEAR: begin
          if (!draining) begin
            serve_state <= SERVE_RESPOND;
            ack_toggle <= ~ack_toggle;
          end
        end
        SERVE_RESPOND: begin
          if (b_done) begin
            serve_state <= SERVE_IDLE;
          end
        end
        default: serve_state <= SERVE_IDLE;
      endcase
    end
  end

  // Bounds entries are written whole, whatever the strobes say
  assign bounds_write = request_write;
  assign bounds_y = word[0];
  assign bounds_entry = word[6:1];
  assign bounds_wdata = {w_data[29:16], w_data[13:0]};

  // Status flags
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      axi_error <= 1'b0;
      bad_plane <= 1'b0;
    end else begin
      if (axi_error_event) begin
        axi_error <= 1'b1;
      end else if (write_now && is_status && w_strb[1] && w_data[8]) begin
        axi_error <= 1'b0;
      end

      if (|bad_plane_event) begin
        bad_plane <= 1'b1;
      end else if (write_now && is_status && w_strb[1] && w_data[9]) begin
        bad_plane <= 1'b0;
      end
    end
  end

  // Drain then clear, for an invalidate and after a register reset. An
  // invalidate holds requests until its B transfer, which the lite_clk side
  // shows once it has seen the acknowledge and lowered lite_bvalid.
  assign invalidating = draining | (serve_state == SERVE_CLEAR) | (serve_state == SERVE_RESPOND);
  assign b_done = (ack_seen == ack_toggle) & ~lite_bvalid;
  assign hold = flushing | invalidating;
  assign drained = ~core_rst_n | engine_idle;

  // Wait for several quiet cycles in a row, because a lane's credit and idle outputs may move in different cycles
  assign waiting = flushing | draining;
  assign clear_fire = waiting & drained & (quiet_count == 2'(QUIET_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      flushing <= 1'b1;
      draining <= 1'b0;
      quiet_count <= 2'd0;
      ctl_clear <= 1'b0;
    end else begin
      ctl_clear <= clear_fire;

      if (waiting && drained && !clear_fire) begin
        quiet_count <= quiet_count + 2'd1;
      end else begin
        quiet_count <= 2'd0;
      end

      if (clear_fire) begin
        flushing <= 1'b0;
      end

      if (start_invalidate) begin
        draining <= 1'b1;
      end else if (clear_fire) begin
        draining <= 1'b0;
      end
    end
  end

  // Configuration registers, one clock gate per byte
  for (genvar slot = 0; slot < CONFIG_SLOTS; slot++) begin : g_slot
    localparam int SLOT_WORD = (slot < 4) ? 4 + slot : 12 + slot;
    localparam int SLOT_BYTES = (slot < 2) ? 2 : 4;

    for (genvar byte_index = 0; byte_index < SLOT_BYTES; byte_index++) begin : g_byte
      logic       byte_enable;
      logic       byte_clock;
      logic [7:0] byte_value;

      assign byte_enable = ~reg_rst_n | (write_now & (word == 10'(SLOT_WORD)) & w_strb[byte_index]);

      rfe_clock_gate u_gate (
        .clk(clk),
        .enable(byte_enable),
        .scan_en(scan_en),
        .gclk(byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        byte_value <= w_data[8*byte_index +: 8] & {8{reg_rst_n}};
      end

      assign config_word[slot][8*byte_index +: 8] = byte_value;
    end

    if (SLOT_BYTES == 2) begin : g_upper
      assign config_word[slot][31:16] = 16'd0;
    end
  end

  assign luma_stride = config_word[0][15:0];
  assign chroma_stride = config_word[1][15:0];
  assign cb_offset = config_word[2];
  assign cr_offset = config_word[3];

  for (genvar reference = 0; reference < 16; reference++) begin : g_ref_base
    assign ref_base[32*reference +: 32] = config_word[4 + reference];
  end

  // Read-back words
  assign status_word = {22'd0, bad_plane, axi_error, 5'd0, flushing, invalidating, ~engine_idle};
  assign param_word = {16'd0, 8'(LANES), 3'd0, 5'(LANE_QUEUE_DEPTH)};

  always_comb begin
    register_word = 32'd0;
    if (is_ctrl) begin
      register_word = {31'd0, enable};
    end
    if (is_status) begin
      register_word = status_word;
    end
    if (is_param) begin
      register_word = param_word;
    end
    for (int slot = 0; slot < CONFIG_SLOTS; slot++) begin
      if (word == 10'((slot < 4) ? 4 + slot : 12 + slot)) begin
        register_word = config_word[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now && !is_bounds) begin
      read_data <= register_word;
    end else if (serve_state == SERVE_BOUNDS && bounds_done && !request_write) begin
      read_data <= {2'd0, bounds_rdata[27:14], 2'd0, bounds_rdata[13:0]};
    end
  end

endmodule
