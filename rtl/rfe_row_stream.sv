// Row stream

module rfe_row_stream
  import rfe_lane_pkg::*;
#(
  parameter int  DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [COUNT_BITS-1:0] queue_count,
  input  logic [INDEX_BITS-1:0] queue_head,
  output logic [INDEX_BITS-1:0] stream_index,
  input  request_t              stream_entry,
  output logic                  retire,

  output logic [2:0]            line_row,
  input  logic                  line_row_ready,
  input  logic                  request_ready,
  output logic [5:0]            left_slot,
  output logic [5:0]            right_slot,
  input  logic                  left_held,
  input  logic                  right_held,

  input  logic [3:0]            bank_blocked,
  input  logic                  space,
  output logic                  issue,
  output logic [3:0]            bank_read,
  output logic [3:0][7:0]       bank_address,

  input  logic                  hold_full,
  input  logic [1:0]            merge_hold_busy,
  output logic                  edge_start,
  output logic                  edge_buffer,
  output logic [1:0]            edge_first_word,
  output logic [2:0]            edge_word_count,
  output logic                  edge_req_valid,
  input  logic                  edge_req_ready,
  output logic [3:0]            edge_req_ref,
  output logic [1:0]            edge_req_plane,
  output logic [1:0]            edge_req_side,
  output logic [13:0]           edge_req_fixed,
  output logic [13:0]           edge_req_start,
  output logic [2:0]            edge_req_words,
  output logic [13:0]           edge_req_low,
  output logic [13:0]           edge_req_high,

  output logic                  stage_valid,
  output logic                  stage_hold,
  output logic                  stage_buffer,
  output logic                  stage_zero,
  output logic                  stage_last,
  output logic [11:0]           stage_tag,
  output select_t               stage_select,
  output logic                  release_left,
  output logic [5:0]            release_left_slot,
  output logic                  release_right,
  output logic [5:0]            release_right_slot,

  output logic                  busy
);

  // the request whose rows are being issued
  typedef struct packed {
    logic        cache;
    logic        edge_rows;
    logic [11:0] tag;
    logic [3:0]  ref_slot;
    logic [1:0]  plane;
    logic [4:0]  last_row;
    logic [4:0]  top_rows;
    logic [13:0] row_min;
    logic [13:0] row_max;
    logic [8:0]  line_col;
    logic        two_lines;
    logic [3:0]  right_banks;
    logic [3:0]  bank_mask;
    logic        by_row;
    logic [4:0]  origin;
    logic [4:0]  last_column;
    logic [4:0]  low_count;
    logic [4:0]  high_start;
    logic [4:0]  low_sample;
    logic [4:0]  high_sample;
    logic [1:0]  edge_side;
    logic [13:0] edge_fixed;
    logic [10:0] edge_start;
    logic [2:0]  edge_words;
  } stream_request_t;

  stream_request_t       entry;
  stream_request_t       current;
  logic                  current_valid;
  logic                  current_clock;
  logic [4:0]            row;
  logic [13:0]           row_y;
  logic                  last;
  logic [1:0]            holds_owned;
  logic                  send_buffer;
  logic                  use_buffer;
  logic [INDEX_BITS-1:0] next_index;
  logic [COUNT_BITS-1:0] scan_offset;
  logic [INDEX_BITS:0]   scan_sum;
  logic [INDEX_BITS-1:0] scan_index;
  logic                  scan_here;
  logic                  scan_step;
  logic                  lines_ready;
  logic                  banks_free;
  logic                  source_ready;
  logic [13:0]           next_y;
  logic                  next_line;
  logic                  release_now;
  logic                  next_available;
  logic                  load;
  logic [1:0]            hold_busy;
  logic                  raise;
  logic [5:0]            entry_left_slot;
  logic [5:0]            entry_right_slot;
  logic [5:0]            next_left_slot;
  logic [5:0]            next_right_slot;
  logic                  stage_clock;
  logic [4:0]            block_width;
  logic [4:0]            block_height;
  logic [2:0]            column_word_span;
  logic [2:0]            row_word_span;
  logic                  outside;

  // derive the row stream's fields of the next queued request
  assign block_width = 5'd2 << stream_entry.width_code;
  assign block_height = 5'd2 << stream_entry.height_code;
  assign column_word_span = stream_entry.column_last[5:3] - stream_entry.column_first[5:3];
  assign row_word_span = stream_entry.row_last[5:3] - stream_entry.row_first[5:3];
  assign outside = stream_entry.x_last_low || stream_entry.x_first_high || stream_entry.y_last_low || stream_entry.y_first_high;

  always_comb begin
    entry.cache = !needs_no_line(stream_entry);
    entry.edge_rows = stream_entry.plane != 2'd3 && outside;
    entry.tag = stream_entry.tag;
    entry.ref_slot = stream_entry.ref_slot;
    entry.plane = stream_entry.plane;
    entry.last_row = block_height + {2'b00, stream_entry.taps_code, 1'b0};
    entry.top_rows = stream_entry.y_first_low ? stream_entry.y_min[4:0] - stream_entry.y_first : 5'd0;
    entry.row_min = stream_entry.y_min;
    entry.row_max = stream_entry.y_max;
    entry.line_col = stream_entry.column_first[13:5];
    entry.two_lines = stream_entry.column_last[5] != stream_entry.column_first[5];
    entry.right_banks = (4'b0001 << stream_entry.column_first[4:3]) - 4'b0001;
    for (int bank = 0; bank < 4; bank++) begin
      entry.bank_mask[bank] = 2'(bank - int'(stream_entry.column_first[4:3])) <= column_word_span[1:0];
    end
    entry.origin = stream_entry.x_first;
    entry.last_column = block_width + {2'b00, stream_entry.taps_code, 1'b0};
    if (stream_entry.x_last_low) begin
      entry.low_count = 5'd24;
    end else if (stream_entry.x_first_low) begin
      entry.low_count = stream_entry.x_min - stream_entry.x_first;
    end else begin
      entry.low_count = 5'd0;
    end
    if (!stream_entry.x_last_high) begin
      entry.high_start = 5'd24;
    end else if (stream_entry.x_first_high) begin
      entry.high_start = 5'd0;
    end else begin
      entry.high_start = stream_entry.x_max - stream_entry.x_first + 5'd1;
    end
    entry.low_sample = stream_entry.x_min;
    entry.high_sample = stream_entry.x_max;
    if (stream_entry.y_last_low) begin
      entry.edge_side = 2'd0;
    end else if (stream_entry.y_first_high) begin
      entry.edge_side = 2'd1;
    end else if (stream_entry.x_last_low) begin
      entry.edge_side = 2'd2;
    end else begin
      entry.edge_side = 2'd3;
    end
    entry.by_row = entry.edge_side[1];
    entry.edge_fixed = stream_entry.edge_fixed;
    entry.edge_start = entry.edge_side[1] ? stream_entry.row_first[13:3] : stream_entry.column_first[13:3];
    entry.edge_words = (entry.edge_side[1] ? row_word_span : column_word_span) + 3'd1;
  end

  rfe_line_index u_entry_left (
    .ref_slot (stream_entry.ref_slot),
    .plane    (stream_entry.plane),
    .column   (stream_entry.column_first[13:5]),
    .row      (stream_entry.row_first[13:2]),
    .slot     (entry_left_slot)
  );

  rfe_line_index u_entry_right (
    .ref_slot (stream_entry.ref_slot),
    .plane    (stream_entry.plane),
    .column   (stream_entry.column_first[13:5] + 9'd1),
    .row      (stream_entry.row_first[13:2]),
    .slot     (entry_right_slot)
  );

  // decide whether the row can go
  assign lines_ready = line_row_ready && left_held && (right_held || !current.two_lines);
  assign banks_free = (bank_blocked & current.bank_mask) == 4'b0;
  always_comb begin
    if (current.cache) begin
      source_ready = lines_ready && banks_free;
    end else if (current.edge_rows) begin
      source_ready = holds_owned == 2'd2 || (holds_owned == 2'd1 && hold_full);
    end else begin
      source_ready = 1'b1;
    end
  end
  assign issue = current_valid && source_ready && space && (request_ready || !last);
  assign retire = issue && last;

  // read one word from each bank that the row needs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank] = issue && current.cache && current.bank_mask[bank];
    assign bank_address[bank] = {current.right_banks[bank] ? right_slot : left_slot, row_y[1:0]};
  end

  // walk the clamped rows
  assign next_y = row < current.top_rows || row_y == current.row_max ? row_y : row_y + 14'd1;
  assign next_line = next_y[2] != row_y[2];
  assign release_now = current.cache && (last || next_line);

  rfe_line_index u_next_left (
    .ref_slot (current.ref_slot),
    .plane    (current.plane),
    .column   (current.line_col),
    .row      (row_y[13:2] + 12'd1),
    .slot     (next_left_slot)
  );

  rfe_line_index u_next_right (
    .ref_slot (current.ref_slot),
    .plane    (current.plane),
    .column   (current.line_col + 9'd1),
    .row      (row_y[13:2] + 12'd1),
    .slot     (next_right_slot)
  );

  // load the next request from the queue
  assign next_available = current_valid ? queue_count > COUNT_BITS'(1) : queue_count != '0;
  assign load = next_available && (!current_valid || retire);

  // Keep the load index in a register of its own, because it drives the
  // wide read multiplexer. It points at the head while no request is
  // loaded, else at the entry after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (load && !current_valid) begin
      next_index <= next_index == INDEX_BITS'(DEPTH - 1) ? '0 : next_index + 1'b1;
    end else if (retire && !load) begin
      next_index <= queue_head == INDEX_BITS'(DEPTH - 1) ? '0 : queue_head + 1'b1;
    end else if (retire) begin
      next_index <= next_index == INDEX_BITS'(DEPTH - 1) ? '0 : next_index + 1'b1;
    end
  end

  // The edge scanner walks the queue for the oldest edge request not yet
  // sent. It borrows the read port while the current row is not the last,
  // since no request can load then, and also acts when the port reads its
  // entry anyway.
  assign scan_sum = {1'b0, queue_head} + (INDEX_BITS + 1)'(scan_offset);
  assign scan_index = scan_sum >= (INDEX_BITS + 1)'(DEPTH) ? INDEX_BITS'(scan_sum - (INDEX_BITS + 1)'(DEPTH)) : scan_sum[INDEX_BITS-1:0];
  assign stream_index = current_valid && !last ? scan_index : next_index;
  assign scan_here = scan_offset < queue_count && stream_index == scan_index;
  assign scan_step = scan_here && (!entry.edge_rows || raise);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_offset <= '0;
    end else if (scan_offset == '0 && retire && !scan_step) begin
      scan_offset <= '0;
    end else begin
      scan_offset <= scan_offset + COUNT_BITS'(scan_step) - COUNT_BITS'(retire);
    end
  end

  rfe_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (retire) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row <= 5'd0;
      row_y <= stream_entry.row_first;
      line_row <= 3'd0;
      last <= entry.last_row == 5'd0;
      left_slot <= entry_left_slot;
      right_slot <= entry_right_slot;
    end else if (issue) begin
      row <= row + 5'd1;
      row_y <= next_y;
      line_row <= line_row + 3'(next_line);
      last <= row + 5'd1 == current.last_row;
      if (next_line) begin
        left_slot <= next_left_slot;
        right_slot <= next_right_slot;
      end
    end
  end

  // Two hold registers take edge requests in turn, each from its sending
  // to its request's last row, so the next request's words are fetched
  // while the rows of the one before stream. A request is sent only once
  // the words of the previous one are all in, so that one request at most
  // is outstanding, and only when no row of the register's previous owner
  // is left before the first merge stage, which reads it. Requests are sent
  // and served in queue order, so an edge request at the head owns the
  // older register once it has been sent.
  for (genvar register = 0; register < 2; register++) begin : g_hold_busy
    assign hold_busy[register] = (stage_valid && stage_hold && stage_buffer == 1'(register)) || merge_hold_busy[register];
  end

  assign raise = scan_here && entry.edge_rows && holds_owned != 2'd2 && hold_full && !hold_busy[send_buffer];
  assign edge_start = raise;
  assign edge_buffer = send_buffer;
  assign edge_first_word = entry.edge_start[1:0];
  assign edge_word_count = entry.edge_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_owned <= 2'd0;
      send_buffer <= 1'b0;
      use_buffer <= 1'b0;
      edge_req_valid <= 1'b0;
    end else begin
      holds_owned <= holds_owned + 2'(raise) - 2'(retire && current.edge_rows);
      if (raise) begin
        send_buffer <= !send_buffer;
      end
      if (retire && current.edge_rows) begin
        use_buffer <= !use_buffer;
      end
      if (raise) begin
        edge_req_valid <= 1'b1;
      end else if (edge_req_ready) begin
        edge_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      edge_req_ref <= entry.ref_slot;
      edge_req_plane <= entry.plane;
      edge_req_side <= entry.edge_side;
      edge_req_fixed <= entry.edge_fixed;
      edge_req_start <= {entry.edge_start, 3'b000};
      edge_req_words <= entry.edge_words;
      edge_req_low <= entry.row_min;
      edge_req_high <= entry.row_max;
    end
  end

  // pass the row to the bank data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      release_left <= 1'b0;
      release_right <= 1'b0;
    end else begin
      stage_valid <= issue;
      release_left <= issue && release_now;
      release_right <= issue && release_now && current.two_lines;
    end
  end

  rfe_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_hold <= current.edge_rows;
    stage_buffer <= use_buffer;
    stage_zero <= !current.cache && !current.edge_rows;
    stage_last <= last;
    stage_tag <= current.tag;
    stage_select.by_row <= current.edge_rows && current.by_row;
    stage_select.row_sample <= row_y[4:0];
    stage_select.origin <= current.origin;
    stage_select.last_column <= current.last_column;
    stage_select.low_count <= current.low_count;
    stage_select.high_start <= current.high_start;
    stage_select.low_sample <= current.low_sample;
    stage_select.high_sample <= current.high_sample;
    release_left_slot <= left_slot;
    release_right_slot <= right_slot;
  end

  assign busy = current_valid || edge_req_valid || stage_valid;

endmodule
