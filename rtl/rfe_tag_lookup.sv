// Tag lookup and line state

module rfe_tag_lookup
  import rfe_lane_pkg::*;
#(
  parameter int  DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int PIN_BITS = $clog2(DEPTH + 2)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctl_clear,

  input  logic [INDEX_BITS:0]   queue_tail,
  input  logic                  queue_push,
  output logic [INDEX_BITS-1:0] look_index,
  input  request_t              look_entry,

  input  logic                  retire,
  input  logic [2:0]            stream_line_row,
  output logic                  line_row_ready,
  output logic                  request_ready,
  input  logic [5:0]            left_slot,
  input  logic [5:0]            right_slot,
  output logic                  left_held,
  output logic                  right_held,
  input  logic                  release_left,
  input  logic [5:0]            release_left_slot,
  input  logic                  release_right,
  input  logic [5:0]            release_right_slot,

  input  logic                  fill_done,
  input  logic [5:0]            fill_done_slot,

  output logic                  miss_valid,
  input  logic                  miss_ready,
  output logic [3:0]            miss_ref,
  output logic [1:0]            miss_plane,
  output logic [8:0]            miss_col,
  output logic [11:0]           miss_row,
  output logic [5:0]            miss_slot,

  output logic                  busy
);

  // position of a line in the queued requests
  typedef struct packed {
    logic [INDEX_BITS:0] entry;
    logic [2:0]          line_row;
    logic                right;
  } position_t;

  // one line lookup
  typedef struct packed {
    position_t   position;
    logic        no_line;
    logic        last_of_row;
    logic        last_of_request;
    logic [5:0]  slot;
    logic [3:0]  ref_slot;
    logic [1:0]  plane;
    logic [8:0]  column;
    logic [11:0] row;
  } token_t;

  position_t             look_position;
  logic                  look_available;
  logic [8:0]            look_column;
  logic [11:0]           look_row;
  logic [5:0]            look_slot;
  token_t                look_token;
  logic                  look_issue;
  logic                  read_valid;
  token_t                read_token;
  logic                  check_valid;
  token_t                check_token;
  logic [27:0]           check_tag;
  logic                  check_load;
  logic                  check_line;
  logic                  tag_match;
  logic                  hit;
  logic                  allocate;
  logic                  pass;
  logic                  complete;
  logic                  flush;
  logic                  forward;
  logic                  tag_ce;
  logic                  tag_we;
  logic [5:0]            tag_address;
  logic [27:0]           tag_wdata;
  logic [27:0]           tag_rdata;
  logic [63:0]           line_valid;
  logic [63:0]           line_pending;
  logic [63:0]           line_pinned;
  logic [COUNT_BITS-1:0] requests_ahead;
  logic [2:0]            rows_done;
  logic                  miss_skid_valid;
  token_t                miss_skid;

  // step to the line after a token
  function automatic position_t next_position(input token_t token);
    position_t position;
    position = token.position;
    if (token.last_of_request) begin
      if (position.entry[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
        position.entry = {~position.entry[INDEX_BITS], {INDEX_BITS{1'b0}}};
      end else begin
        position.entry = position.entry + 1'b1;
      end
      position.line_row = 3'd0;
      position.right = 1'b0;
    end else if (token.last_of_row) begin
      position.line_row = position.line_row + 3'd1;
      position.right = 1'b0;
    end else begin
      position.right = 1'b1;
    end
    return position;
  endfunction

  // build the token of the next line
  assign look_index = look_position.entry[INDEX_BITS-1:0];
  assign look_available = look_position.entry != queue_tail || queue_push;
  assign look_column = look_entry.line_col + {8'b0, look_position.right};
  assign look_row = look_entry.first_row[13:2] + {9'b0, look_position.line_row};

  rfe_line_index u_index (
    .ref_slot  (look_entry.ref_slot),
    .plane     (look_entry.plane),
    .column    (look_column),
    .row       (look_row),
    .slot      (look_slot)
  );

  always_comb begin
    look_token.position = look_position;
    look_token.no_line = look_entry.kind != KIND_CACHE;
    look_token.last_of_row = look_token.no_line || !look_entry.two_lines || look_position.right;
    look_token.last_of_request = look_token.no_line || (look_token.last_of_row && look_position.line_row == look_entry.last_line_row);
    look_token.slot = look_slot;
    look_token.ref_slot = look_entry.ref_slot;
    look_token.plane = look_entry.plane;
    look_token.column = look_column;
    look_token.row = look_row;
  end

  // judge the line whose tag has been read
  assign check_line = check_valid && !check_token.no_line;
  assign tag_match = check_tag[26:0] == {check_token.ref_slot, check_token.plane, check_token.column, check_token.row};
  assign hit = check_line && tag_match && (line_valid[check_token.slot] || line_pending[check_token.slot]);
  assign allocate = check_line && !hit && !line_pinned[check_token.slot] && !line_pending[check_token.slot] && !miss_skid_valid;
  assign pass = check_valid && (check_token.no_line || hit);
  assign complete = pass || allocate;

  // An allocation writes the tag SRAM and a blocked line waits in place, so
  // the lines behind either are dropped and read again after it. This keeps
  // every tag read later than any tag write to the same slot.
  assign flush = check_valid && !pass;
  assign look_issue = look_available && !flush;
  assign check_load = read_valid && !flush;

  // share the tag SRAM between reads and allocation
  assign tag_ce = allocate || (look_issue && !look_token.no_line);
  assign tag_we = allocate;
  assign tag_address = allocate ? check_token.slot : look_slot;
  assign tag_wdata = {1'b0, check_token.ref_slot, check_token.plane, check_token.column, check_token.row};

  rfe_sram_64x28 u_tags (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // run the lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_position <= '0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (flush) begin
        look_position <= next_position(check_token);
      end else if (look_issue) begin
        look_position <= next_position(look_token);
      end
      read_valid <= look_issue;
      if (check_load) begin
        check_valid <= 1'b1;
      end else if (complete) begin
        check_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_issue) begin
      read_token <= look_token;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_token <= read_token;
      check_tag <= tag_rdata;
    end
  end

  // track lookahead progress against the row stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_ahead <= '0;
      rows_done <= 3'd0;
    end else begin
      requests_ahead <= requests_ahead + COUNT_BITS'(complete && check_token.last_of_request) - COUNT_BITS'(retire);
      if (complete && check_token.last_of_request) begin
        rows_done <= 3'd0;
      end else if (complete && check_token.last_of_row) begin
        rows_done <= rows_done + 3'd1;
      end
    end
  end

  // A line row whose last line hits in this cycle is ready at once, which
  // saves a cycle of hit latency.
  assign forward = check_line && tag_match && check_token.last_of_row && check_token.position.line_row == stream_line_row && requests_ahead == '0;
  assign line_row_ready = requests_ahead != '0 || rows_done > stream_line_row || forward;
  assign request_ready = requests_ahead != '0;
  assign left_held = line_valid[left_slot];
  assign right_held = line_valid[right_slot];

  // keep valid, pending and pin count of every slot
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic                pin_up;
    logic                pin_down;
    logic [PIN_BITS-1:0] pin_count;

    assign pin_up = (hit || allocate) && check_token.slot == 6'(slot);
    assign pin_down = (release_left && release_left_slot == 6'(slot)) || (release_right && release_right_slot == 6'(slot));
    assign line_pinned[slot] = pin_count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_count <= '0;
      end else if (pin_up && !pin_down) begin
        pin_count <= pin_count + 1'b1;
      end else if (pin_down && !pin_up) begin
        pin_count <= pin_count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctl_clear) begin
        line_valid[slot] <= 1'b0;
      end else if (allocate && check_token.slot == 6'(slot)) begin
        line_valid[slot] <= 1'b0;
      end else if (fill_done && fill_done_slot == 6'(slot)) begin
        line_valid[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_pending[slot] <= 1'b0;
      end else if (allocate && check_token.slot == 6'(slot)) begin
        line_pending[slot] <= 1'b1;
      end else if (fill_done && fill_done_slot == 6'(slot)) begin
        line_pending[slot] <= 1'b0;
      end
    end
  end

  // queue misses in the output register and one skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_skid_valid <= 1'b0;
    end else if (!miss_valid || miss_ready) begin
      miss_valid <= miss_skid_valid || allocate;
      miss_skid_valid <= 1'b0;
    end else if (allocate) begin
      miss_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!miss_valid || miss_ready) begin
      if (miss_skid_valid) begin
        miss_ref <= miss_skid.ref_slot;
        miss_plane <= miss_skid.plane;
        miss_col <= miss_skid.column;
        miss_row <= miss_skid.row;
        miss_slot <= miss_skid.slot;
      end else if (allocate) begin
        miss_ref <= check_token.ref_slot;
        miss_plane <= check_token.plane;
        miss_col <= check_token.column;
        miss_row <= check_token.row;
        miss_slot <= check_token.slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid && !miss_ready && allocate) begin
      miss_skid <= check_token;
    end
  end

  assign busy = line_pending != 64'b0 || miss_valid || miss_skid_valid;

endmodule
