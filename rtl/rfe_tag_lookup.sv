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
  input  request_t              push_entry,
  input  logic [5:0]            push_slot,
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

  output logic [63:0]           pending,
  output logic                  busy
);

  // position of a line among the queued requests
  typedef struct packed {
    logic [INDEX_BITS:0] entry;
    logic [2:0]          line_row;
    logic                right;
  } position_t;

  // what the lookahead needs of a request
  typedef struct packed {
    logic        no_line;
    logic [3:0]  ref_slot;
    logic [1:0]  plane;
    logic [8:0]  column;
    logic        two_lines;
    logic [11:0] row;
    logic [2:0]  last_line_row;
  } look_request_t;

  // one line while its tag is read
  typedef struct packed {
    position_t   position;
    logic        partial;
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
  logic                  advance;
  position_t             base;
  position_t             position;
  request_t              current;
  logic [INDEX_BITS:0]   current_entry;
  logic                  current_valid;
  look_request_t         fields;
  token_t                first_token;
  logic                  current_match;
  logic                  first_last;
  logic                  base_match;
  logic                  bypass;
  logic                  available;
  logic                  issue;
  logic                  preload;
  logic                  reload;
  logic [INDEX_BITS:0]   next_entry;
  logic [5:0]            current_slot;
  logic [5:0]            bypass_slot;
  token_t                look_token;
  logic                  read_valid;
  token_t                read_token;
  token_t                read_line;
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
  logic                  pin;
  logic                  pin_q;
  logic [5:0]            pin_slot_q;
  logic                  pinned_now;
  logic                  flush;
  logic                  flush_q;
  logic                  allocate_q;
  logic                  forward;
  logic                  tag_ce;
  logic [5:0]            tag_address;
  logic [27:0]           tag_wdata;
  logic [27:0]           tag_rdata;
  logic [63:0]           line_valid;
  logic [63:0]           line_pending;
  logic [63:0]           valid_next;
  logic [63:0]           pending_next;
  logic [63:0]           pinned_next;
  logic [5:0]            state_slot;
  logic                  check_state_valid;
  logic                  check_state_pending;
  logic                  check_state_pinned;
  logic [COUNT_BITS-1:0] requests_ahead;
  logic [2:0]            rows_done;
  logic                  miss_skid_valid;
  token_t                miss_skid;

  // step a queue pointer
  function automatic logic [INDEX_BITS:0] next_pointer(input logic [INDEX_BITS:0] pointer);
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
      return {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  // step to the line after a token
  function automatic position_t next_position(input token_t token);
    position_t step;
    step = token.position;
    if (token.last_of_request) begin
      step.entry = next_pointer(step.entry);
      step.line_row = 3'd0;
      step.right = 1'b0;
    end else if (token.last_of_row) begin
      step.line_row = step.line_row + 3'd1;
      step.right = 1'b0;
    end else begin
      step.right = 1'b1;
    end
    return step;
  endfunction

  // take what the lookahead needs from a queue entry
  function automatic look_request_t take(input request_t request);
    look_request_t taken;
    taken.no_line = needs_no_line(request);
    taken.ref_slot = request.ref_slot;
    taken.plane = request.plane;
    taken.column = request.column_first[13:5];
    taken.two_lines = request.column_last[5] != request.column_first[5];
    taken.row = request.row_first[13:2];
    taken.last_line_row = request.row_last[4:2] - request.row_first[4:2];
    return taken;
  endfunction

  // make the token of a line of a request
  function automatic token_t line_token(input look_request_t request, input position_t at, input logic [5:0] slot);
    token_t token;
    token.position = at;
    token.partial = 1'b0;
    token.no_line = request.no_line;
    token.last_of_row = request.no_line || !request.two_lines || at.right;
    token.last_of_request = request.no_line || (token.last_of_row && at.line_row == request.last_line_row);
    token.slot = slot;
    token.ref_slot = request.ref_slot;
    token.plane = request.plane;
    token.column = request.column;
    token.row = request.row;
    return token;
  endfunction

  // A request that arrives at an idle lookahead has its first tag read from
  // the push bypass, before the request fields are known, and the position
  // after that line is worked out in the next cycle from the request
  // register. After an allocation or a blocked line the lookahead starts
  // again behind the line in the check stage.
  assign fields = take(current);
  assign base = flush_q ? next_position(check_token) : look_position;
  assign first_token = line_token(fields, base, 6'd0);
  assign position = advance && !flush_q ? next_position(first_token) : base;

  // find the request of this position
  assign first_last = first_token.last_of_request;
  assign current_match = advance && !flush_q ? !first_last : current_valid && current_entry == base.entry;
  assign bypass = !current_match && !(advance && !flush_q) && position.entry == queue_tail && queue_push;
  assign available = current_match || bypass;
  assign issue = available && !flush_q;

  // build the token of the next line
  rfe_line_index u_current_index (
    .ref_slot (fields.ref_slot),
    .plane    (fields.plane),
    .column   (fields.column + {8'b0, position.right}),
    .row      (fields.row + {9'b0, position.line_row}),
    .slot     (current_slot)
  );

  assign bypass_slot = push_slot;

  always_comb begin
    if (current_match) begin
      look_token = line_token(fields, position, current_slot);
    end else begin
      look_token = '0;
      look_token.position = position;
      look_token.partial = 1'b1;
      look_token.slot = bypass_slot;
    end
  end

  // read the next request ahead of its first line
  assign next_entry = next_pointer(current_entry);
  assign preload = issue && current_match && look_token.last_of_request;
  assign reload = !issue && !current_match && !(advance && !flush_q) && position.entry != queue_tail;

  // The read index depends on registers only, because it drives the wide
  // read multiplexer. A preload always reads the entry after the request
  // register's one.
  assign base_match = current_valid && current_entry == base.entry;
  assign look_index = base_match ? next_entry[INDEX_BITS-1:0] : base.entry[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (preload) begin
      current_valid <= next_entry != queue_tail || queue_push;
    end else if (bypass || reload) begin
      current_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (preload) begin
      current <= next_entry == queue_tail ? push_entry : look_entry;
      current_entry <= next_entry;
    end else if (bypass) begin
      current <= push_entry;
      current_entry <= position.entry;
    end else if (reload) begin
      current <= look_entry;
      current_entry <= base.entry;
    end
  end

  // finish the line while its tag is read
  always_comb begin
    read_line = read_token;
    if (read_token.partial) begin
      read_line = line_token(fields, read_token.position, read_token.slot);
    end
    read_line.column = read_line.column + {8'b0, read_token.position.right};
    read_line.row = read_line.row + {9'b0, read_token.position.line_row};
  end

  // judge the line whose tag has been read
  assign check_line = check_valid && !check_token.no_line;
  assign tag_match = check_tag[26:0] == {check_token.ref_slot, check_token.plane, check_token.column, check_token.row};
  assign hit = check_line && tag_match && (check_state_valid || check_state_pending);
  assign allocate = check_line && !hit && !pinned_now && !check_state_pending && !miss_skid_valid;
  assign pass = check_valid && (check_token.no_line || hit);
  assign complete = pass || allocate;

  // An allocation writes its tag one cycle later, and a blocked line waits
  // in place. The lines read behind either are dropped and read again, so
  // that every tag read comes after any tag write to the same slot.
  assign flush = check_valid && !pass;
  assign check_load = read_valid && !flush_q && (!check_valid || pass);

  // share the tag SRAM between reads and allocation
  assign tag_ce = allocate_q || (issue && !look_token.no_line);
  assign tag_address = allocate_q ? check_token.slot : look_token.slot;
  assign tag_wdata = {1'b0, check_token.ref_slot, check_token.plane, check_token.column, check_token.row};

  rfe_sram_64x28 u_tags (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (allocate_q),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // run the lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_position <= '0;
      advance <= 1'b0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
      flush_q <= 1'b0;
      allocate_q <= 1'b0;
    end else begin
      if (issue && !current_match) begin
        look_position <= position;
      end else if (issue) begin
        look_position <= next_position(look_token);
      end else begin
        look_position <= position;
      end
      advance <= issue && !current_match;
      read_valid <= issue;
      flush_q <= flush;
      allocate_q <= allocate;
      if (check_load) begin
        check_valid <= 1'b1;
      end else if (complete) begin
        check_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_token <= look_token;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_token <= read_line;
      check_tag <= tag_rdata;
    end
  end

  // The check stage reads the state of its slot from a register, loaded
  // with the state that the slot will have in the next cycle. No
  // allocation can change it then, because a line enters the check stage
  // only when nothing there allocates, and a waiting line never allocates
  // while it waits.
  assign state_slot = check_load ? read_line.slot : check_token.slot;

  always_ff @(posedge clk) begin
    check_state_valid <= valid_next[state_slot];
    check_state_pending <= pending_next[state_slot];
    check_state_pinned <= pinned_next[state_slot];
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
  assign forward = check_line && tag_match && check_state_valid && check_token.last_of_row && check_token.position.line_row == stream_line_row && requests_ahead == '0;
  assign line_row_ready = requests_ahead != '0 || rows_done > stream_line_row || forward;
  assign request_ready = requests_ahead != '0;
  assign left_held = line_valid[left_slot];
  assign right_held = line_valid[right_slot];

  // Keep valid, pending and pin count of every slot. The check stage's
  // decision arrives late, so a pin is counted one cycle later, and the
  // check stage sees a pin in flight through its own compare.
  assign pin = hit || allocate;
  assign pinned_now = check_state_pinned || (pin_q && pin_slot_q == check_token.slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_q <= 1'b0;
    end else begin
      pin_q <= pin;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot_q <= check_token.slot;
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic                checked;
    logic                pin_down;
    logic                filled;
    logic [PIN_BITS-1:0] pin_count;
    logic [PIN_BITS-1:0] count_if_pinned;
    logic [PIN_BITS-1:0] count_otherwise;
    logic [PIN_BITS-1:0] count_next;

    assign checked = check_token.slot == 6'(slot);
    assign pin_down = (release_left && release_left_slot == 6'(slot)) || (release_right && release_right_slot == 6'(slot));
    assign filled = fill_done && fill_done_slot == 6'(slot);
    assign count_if_pinned = pin_down ? pin_count : pin_count + 1'b1;
    assign count_otherwise = pin_down ? pin_count - 1'b1 : pin_count;
    assign count_next = pin_q && pin_slot_q == 6'(slot) ? count_if_pinned : count_otherwise;
    assign valid_next[slot] = !ctl_clear && (line_valid[slot] || filled);
    assign pending_next[slot] = line_pending[slot] && !filled;
    assign pinned_next[slot] = count_next != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_count <= '0;
      end else begin
        pin_count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ctl_clear) begin
        line_valid[slot] <= 1'b0;
      end else begin
        line_valid[slot] <= allocate && checked ? 1'b0 : line_valid[slot] || filled;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_pending[slot] <= 1'b0;
      end else begin
        line_pending[slot] <= allocate && checked ? 1'b1 : line_pending[slot] && !filled;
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

  assign pending = line_pending;

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that a slot is never valid and pending at once
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (line_valid & line_pending) == 64'b0);
  assign busy = line_pending != 64'b0 || miss_valid || miss_skid_valid || read_valid || check_valid || flush_q || pin_q;

endmodule
