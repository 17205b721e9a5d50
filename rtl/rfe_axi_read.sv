// AXI4 read master

module rfe_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [511:0] ref_base,
  input  logic [31:0]  cb_offset,
  input  logic [31:0]  cr_offset,
  input  logic [15:0]  luma_stride,
  input  logic [15:0]  chroma_stride,

  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [15:0]  miss_ref,
  input  logic [7:0]   miss_plane,
  input  logic [35:0]  miss_col,
  input  logic [47:0]  miss_row,
  input  logic [23:0]  miss_slot,

  input  logic [3:0]   edge_read_valid,
  output logic [3:0]   edge_read_ready,
  input  logic [15:0]  edge_read_ref,
  input  logic [7:0]   edge_read_plane,
  input  logic [35:0]  edge_read_col,
  input  logic [47:0]  edge_read_row,
  input  logic [11:0]  edge_read_offset,
  input  logic [3:0]   edge_read_long,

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

  output logic [3:0]   fill_valid,
  output logic [23:0]  fill_slot,
  output logic [11:0]  fill_beat,
  output logic [255:0] fill_data,
  output logic [3:0]   edge_beat_valid,
  input  logic [3:0]   spare_wanted,
  output logic [79:0]  spare_data,

  output logic         reads_none,
  output logic         axi_error_event
);

  localparam int REQUESTERS = 8;
  localparam int MAX_OUTSTANDING = 16;
  localparam int PIPE_SLOTS = 3;

  // A lane may hold half of the outstanding reads, which sizes its slot queue
  localparam int LANE_READS = 8;
  localparam int LANE_POINTER = $clog2(LANE_READS);

  logic [31:0]           base [16];
  logic [REQUESTERS-1:0] request_valid;
  logic [3:0]            request_ref [REQUESTERS];
  logic [1:0]            request_plane [REQUESTERS];
  logic [8:0]            request_col [REQUESTERS];
  logic [11:0]           request_row [REQUESTERS];
  logic [2:0]            request_offset [REQUESTERS];
  logic                  request_long [REQUESTERS];

  for (genvar reference = 0; reference < 16; reference++) begin : g_base
    assign base[reference] = ref_base[32*reference +: 32];
  end

  // Gather the requesters, lane misses first
  for (genvar lane = 0; lane < 4; lane++) begin : g_requester
    assign request_valid[lane] = miss_valid[lane];
    assign request_ref[lane] = miss_ref[4*lane +: 4];
    assign request_plane[lane] = miss_plane[2*lane +: 2];
    assign request_col[lane] = miss_col[9*lane +: 9];
    assign request_row[lane] = miss_row[12*lane +: 12];
    assign request_offset[lane] = 3'd0;
    assign request_long[lane] = 1'b0;

    assign request_valid[4 + lane] = edge_read_valid[lane];
    assign request_ref[4 + lane] = edge_read_ref[4*lane +: 4];
    assign request_plane[4 + lane] = edge_read_plane[2*lane +: 2];
    assign request_col[4 + lane] = edge_read_col[9*lane +: 9];
    assign request_row[4 + lane] = edge_read_row[12*lane +: 12];
    assign request_offset[4 + lane] = edge_read_offset[3*lane +: 3];
    assign request_long[4 + lane] = edge_read_long[lane];
  end

  // Arbitration
  logic [REQUESTERS-1:0] grant;
  logic                  grant_valid;
  logic [2:0]            grant_id;
  logic [REQUESTERS-1:0] eligible;
  logic [2:0]            last_id;
  logic                  pick_valid;
  logic [2:0]            pick_id;
  logic [4:0]            outstanding;
  logic [1:0]            pipe_count;
  logic                  room;
  logic                  complete;
  logic                  ar_taken;
  logic [3:0]            lane_full;

  assign room = (outstanding < 5'(MAX_OUTSTANDING)) & (pipe_count < 2'(PIPE_SLOTS));
  assign eligible = request_valid & ~grant & {REQUESTERS{room}} & {4'b1111, ~lane_full};

  // Pick the first eligible requester after the last one granted
  always_comb begin
    pick_valid = 1'b0;
    pick_id = 3'd0;
    for (int step = 1; step <= REQUESTERS; step++) begin
      if (!pick_valid && eligible[3'(last_id + 3'(step))]) begin
        pick_valid = 1'b1;
        pick_id = 3'(last_id + 3'(step));
      end
    end
  end

  // Each lane's miss plane, registered beside the record stage
  // A lane holds its miss while miss_valid waits for miss_ready, and a requester is picked only while its grant
  // is low, so in a granted lane's cycle this copy equals miss_plane (an assertion below compares them). Taken
  // straight from the lane, the plane selected the stride through the grant multiplexer and crossed the die
  // from lane 0: -62.6 ps at SS into record_stride in top-23's sign-off run.
  logic [3:0][1:0] miss_plane_near;

  for (genvar lane = 0; lane < 4; lane++) begin : g_plane_near
    always_ff @(posedge clk) begin
      miss_plane_near[lane] <= miss_plane[2*lane +: 2];
    end
  end

  logic [1:0] grant_plane;

  assign grant_plane = grant_id[2] ? request_plane[grant_id] : miss_plane_near[grant_id[1:0]];

  // Grant as a register, so ready is taken in the next cycle while valid holds
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
      grant_id <= 3'd0;
      last_id <= 3'(REQUESTERS - 1);
    end else begin
      grant <= pick_valid ? (REQUESTERS'(1) << pick_id) : '0;
      grant_valid <= pick_valid;
      grant_id <= pick_id;
      if (pick_valid) begin
        last_id <= pick_id;
      end
    end
  end

  assign miss_ready = grant[3:0];
  assign edge_read_ready = grant[7:4];

  // Count reads from grant to last beat, and requests in the address pipeline
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= 5'd0;
      pipe_count <= 2'd0;
    end else begin
      outstanding <= outstanding + 5'(pick_valid) - 5'(complete);
      pipe_count <= pipe_count + 2'(pick_valid) - 2'(ar_taken);
    end
  end

  assign reads_none = outstanding == 5'd0;

  // Address pipeline
  logic        record_valid;
  logic [2:0]  record_id;
  logic [3:0]  record_ref;
  logic [1:0]  record_plane;
  logic [8:0]  record_col;
  logic [11:0] record_row;
  logic [2:0]  record_offset;
  logic        record_long;
  logic [15:0] record_stride;
  logic        stage_valid;
  logic [2:0]  stage_id;
  logic [2:0]  stage_offset;
  logic        stage_long;
  logic [31:0] stage_sum;
  logic [31:0] stage_carry;
  logic [31:0] plane_offset;
  logic [31:0] partial [12];
  logic [12:0][1:0][31:0] reduced;
  logic [31:0] block;
  logic        ar_free;
  logic        stage_free;
  logic        record_free;

  // Add three vectors without carrying, into a sum vector and a carry vector
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
  endfunction

  // Add two vectors through a Kogge-Stone prefix of generate and propagate
  // bits, because the adder that synthesis infers ripples over 32 bits.
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generated;
    logic [31:0] propagated;
    generated = a & b;
    propagated = a ^ b;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--) begin
        generated[bit_index] = generated[bit_index] | (propagated[bit_index] & generated[bit_index - span]);
        propagated[bit_index] = propagated[bit_index] & propagated[bit_index - span];
      end
    end
    return a ^ b ^ {generated[30:0], 1'b0};
  endfunction

  assign ar_taken = axi_arvalid & axi_arready;
  assign ar_free = ~axi_arvalid | axi_arready;
  assign stage_free = ~stage_valid | ar_free;
  assign record_free = ~record_valid | stage_free;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
    end else if (record_free) begin
      record_valid <= grant_valid;
    end
  end

  logic record_clock;

  rfe_clock_gate u_record_gate (
    .clk(clk),
    .enable(grant_valid),
    .scan_en(scan_en),
    .gclk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_id <= grant_id;
    record_ref <= request_ref[grant_id];
    record_plane <= grant_plane;
    record_col <= request_col[grant_id];
    record_row <= request_row[grant_id];
    record_offset <= request_offset[grant_id];
    record_long <= request_long[grant_id];
    record_stride <= grant_plane == 2'd0 ? luma_stride : chroma_stride;
  end

  // Select the plane offset
  always_comb begin
    case (record_plane)
      2'd1:    plane_offset = cb_offset;
      2'd2:    plane_offset = cr_offset;
      default: plane_offset = 32'd0;
    endcase
  end

  // Reduce the twelve partial products of row and stride, the column, the
  // base and the plane offset to two vectors in six carry-save levels. The
  // base joins late, behind its multiplexer, and the carries are left for
  // the AR stage.
  always_comb begin
    for (int row_bit = 0; row_bit < 12; row_bit++) begin
      partial[row_bit] = record_row[row_bit] ? 32'(record_stride) << row_bit : 32'd0;
    end
    for (int group = 0; group < 4; group++) begin
      reduced[group] = compress(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end
    reduced[4] = compress(reduced[0][0], reduced[0][1], reduced[1][0]);
    reduced[5] = compress(reduced[1][1], reduced[2][0], reduced[2][1]);
    reduced[6] = compress(reduced[3][0], reduced[3][1], 32'(record_col));
    reduced[7] = compress(reduced[4][0], reduced[4][1], reduced[5][0]);
    reduced[8] = compress(reduced[5][1], reduced[6][0], reduced[6][1]);
    reduced[9] = compress(reduced[7][0], reduced[7][1], reduced[8][0]);
    reduced[10] = compress(reduced[8][1], base[record_ref], plane_offset);
    reduced[11] = compress(reduced[9][0], reduced[9][1], reduced[10][0]);
    reduced[12] = compress(reduced[11][0], reduced[11][1], reduced[10][1]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= record_valid;
    end
  end

  // Load the stage and AR registers through enables, not clock gates
  // Their enables take axi_arready, whose input budget left no time for a gate's enable clocked ahead of the
  // registers: -116.8 and -103.6 ps at SS at the tree stage, with the lanes off the top's clock tree.
  always_ff @(posedge clk) begin
    if (stage_free & record_valid) begin
      stage_id <= record_id;
      stage_offset <= record_offset;
      stage_long <= record_long;
      stage_sum <= reduced[12][0];
      stage_carry <= reduced[12][1];
    end
  end

  // Block address, modulo 2^32
  assign block = prefix_add(stage_sum, stage_carry);

  // AR register; its valid follows the port reset directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_free) begin
      axi_arvalid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free & stage_valid) begin
      axi_araddr <= {block, stage_offset, 5'd0};
      axi_arlen <= stage_id[2] ? {7'd0, stage_long} : 8'd7;
      axi_arid <= {1'b0, stage_id};
    end
  end

  // Read data register
  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [1:0]   beat_resp;
  logic         data_clock;

  always_ff @(posedge clk) begin
    axi_rready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= axi_rid;
    beat_resp <= axi_rresp;
  end

  rfe_clock_gate u_data_gate (
    .clk(clk),
    .enable(axi_rvalid),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  // Keep the 10-bit samples alone; container bits 5:0 are noise and go on as zeros
  logic [95:0] noise;

  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    always_ff @(posedge data_clock) begin
      fill_data[16*sample + 6 +: 10] <= axi_rdata[16*sample + 6 +: 10];
    end

    assign fill_data[16*sample +: 6] = 6'd0;
    assign noise[6*sample +: 6] = axi_rdata[16*sample +: 6];
  end

  logic unused_noise;
  assign unused_noise = ^noise;

  // Keep the upper 8 samples of a second edge beat that its store cannot take yet
  logic spare_load;
  logic spare_clock;

  assign spare_load = |(edge_beat_valid & spare_wanted);

  rfe_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gclk(spare_clock)
  );

  for (genvar sample = 0; sample < 8; sample++) begin : g_spare
    always_ff @(posedge spare_clock) begin
      spare_data[10*sample +: 10] <= fill_data[16*(8 + sample) + 6 +: 10];
    end
  end

  assign axi_error_event = beat_valid & (beat_resp != 2'b00);

  // Per-ID order: the lane slot of each line read. An edge store has one
  // fill in flight and keeps its read length until the last beat, so edge
  // reads need no queue.
  logic [5:0]            slot_queue [4][LANE_READS];
  logic [3:0][LANE_POINTER:0] slot_write;
  logic [3:0][LANE_POINTER:0] slot_read;
  logic [3:0][2:0]       beat_count;
  logic [3:0]            edge_second;
  logic [REQUESTERS-1:0] beat_last;
  logic                  push;

  assign push = grant_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_write[lane] <= '0;
      end else if (push && grant_id == 3'(lane)) begin
        slot_write[lane] <= slot_write[lane] + 1'b1;
      end
    end

    // Each lane's full flag is a register of its own, loaded from the pointers' next values
    // The read pointer stands beside its lane, where it selects fill_slot, and its full flag went through the
    // arbiter into the outstanding count and the grant: -88.6 ps at SS from slot_read[0] into outstanding on
    // top-24's first closing round. The register holds the same value in the same cycle as that compare (an
    // assertion below compares them).
    logic [LANE_POINTER:0] slot_write_next;
    logic [LANE_POINTER:0] slot_read_next;

    assign slot_write_next = slot_write[lane] + (LANE_POINTER + 1)'(push && grant_id == 3'(lane));
    assign slot_read_next = slot_read[lane] + (LANE_POINTER + 1)'(fill_valid[lane] && beat_last[lane]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        lane_full[lane] <= 1'b0;
      end else begin
        lane_full[lane] <= (slot_write_next[LANE_POINTER] != slot_read_next[LANE_POINTER])
                         & (slot_write_next[LANE_POINTER-1:0] == slot_read_next[LANE_POINTER-1:0]);
      end
    end

    // Slot entries are clock gated, one gate each
    for (genvar entry = 0; entry < LANE_READS; entry++) begin : g_entry
      logic       entry_clock;
      logic [5:0] entry_slot;

      rfe_clock_gate u_gate (
        .clk(clk),
        .enable(push & (grant_id == 3'(lane)) & (slot_write[lane][LANE_POINTER-1:0] == LANE_POINTER'(entry))),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= miss_slot[6*lane +: 6];
      end

      assign slot_queue[lane][entry] = entry_slot;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_read[lane] <= '0;
      end else if (fill_valid[lane] && beat_last[lane]) begin
        slot_read[lane] <= slot_read[lane] + 1'b1;
      end
    end

    // Count the beats of each ID
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        beat_count[lane] <= 3'd0;
        edge_second[lane] <= 1'b0;
      end else begin
        if (fill_valid[lane]) begin
          beat_count[lane] <= beat_count[lane] + 3'd1;
        end
        if (edge_beat_valid[lane]) begin
          edge_second[lane] <= ~beat_last[4 + lane];
        end
      end
    end

    assign fill_valid[lane] = beat_valid & (beat_id == 4'(lane));

    // Each edge store's beat flag is a register of its own, decoded from the read channel a cycle ahead
    // The flag selects its store's 80 bits of write data. Decoded from beat_valid and beat_id beside the read
    // channel, it crossed the die into all four edge-store banks: -190.3 ps at SS into lane 0's bank in top-20's
    // sign-off run, -168.1 ps before the closing stage. The register holds the same value in the same cycle as
    // that decode (an assertion below compares them), and the placer may put it beside its store.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        edge_beat_valid[lane] <= 1'b0;
      end else begin
        edge_beat_valid[lane] <= axi_rvalid & axi_rready & (axi_rid == 4'(4 + lane));
      end
    end
    assign fill_slot[6*lane +: 6] = slot_queue[lane][slot_read[lane][LANE_POINTER-1:0]];
    assign fill_beat[3*lane +: 3] = beat_count[lane];
    assign beat_last[lane] = beat_count[lane] == 3'd7;
    assign beat_last[4 + lane] = edge_second[lane] | ~edge_read_long[lane];
  end

  // Each ID's last-beat flag, kept beside the outstanding count
  // A lane's flag follows its beat count, which resets to zero and steps on each of its beats, so it equals
  // beat_last; an edge store keeps its read length from its request until its last beat, so the registered
  // length equals edge_read_long whenever one of its beats arrives (assertions below compare both). Through
  // beat_last, complete had taken the beat counts and read lengths from beside the lanes and banks:
  // -87.6 ps at SS from beat_id into outstanding in top-23's sign-off run.
  logic [3:0]            lane_last_near;
  logic [3:0]            edge_long_near;
  logic [REQUESTERS-1:0] last_near;

  for (genvar lane = 0; lane < 4; lane++) begin : g_last_near
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        lane_last_near[lane] <= 1'b0;
      end else if (fill_valid[lane]) begin
        lane_last_near[lane] <= beat_count[lane] == 3'd6;
      end
    end

    always_ff @(posedge clk) begin
      edge_long_near[lane] <= edge_read_long[lane];
    end

    assign last_near[lane] = lane_last_near[lane];
    assign last_near[4 + lane] = edge_second[lane] | ~edge_long_near[lane];
  end

  assign complete = beat_valid & ~beat_id[3] & last_near[beat_id[2:0]];

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A grant is always taken, because the pipeline keeps room for it. The
  // spare is never loaded in two cycles running. Each edge store's beat flag
  // equals the decode of beat_valid and beat_id. Each lane's last-beat flag
  // equals beat_last, an edge store's registered read length equals its
  // read length while its beats arrive, and a granted lane's registered
  // plane equals its miss plane.
  bit spare_loaded = 1'b0;

  always_ff @(posedge clk) begin
    spare_loaded <= spare_load;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && core_rst_n && grant_valid) begin
      assert (record_free);
      assert (request_valid[grant_id]);
    end
    if (reset_seen && core_rst_n && spare_load) begin
      assert (!spare_loaded);
    end
    if (reset_seen && core_rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (edge_beat_valid[lane] == (beat_valid && beat_id == 4'(4 + lane)));
        assert (lane_last_near[lane] == beat_last[lane]);
        assert (lane_full[lane] == ((slot_write[lane][LANE_POINTER] != slot_read[lane][LANE_POINTER])
                                  & (slot_write[lane][LANE_POINTER-1:0] == slot_read[lane][LANE_POINTER-1:0])));
        if (beat_valid && beat_id == 4'(4 + lane)) begin
          assert (edge_long_near[lane] == edge_read_long[lane]);
        end
      end
      if (grant_valid && !grant_id[2]) begin
        assert (miss_plane_near[grant_id[1:0]] == request_plane[grant_id]);
      end
    end
  end

endmodule
