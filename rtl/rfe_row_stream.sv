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
  input  logic                  queue_push,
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
  input  logic                  merge_hold_busy,
  output logic                  edge_start,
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

  output logic                  stage_valid,
  output logic                  stage_hold,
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

  request_t    current;
  logic        current_valid;
  logic        current_clock;
  logic [4:0]  row;
  logic [13:0] row_y;
  logic        edge_sent;
  logic        cache_row;
  logic        edge_row;
  logic        last;
  logic        lines_ready;
  logic        banks_free;
  logic [3:0]  right_banks;
  logic        source_ready;
  logic [13:0] next_y;
  logic        next_line;
  logic        release_now;
  logic        next_available;
  logic        load;
  logic        hold_busy;
  logic        raise;
  request_t    raise_source;
  logic        stage_clock;

  // classify the current row
  assign cache_row = current.kind == KIND_CACHE;
  assign edge_row = current.kind == KIND_EDGE;
  assign last = row == current.last_row;

  // find the slots of the row's lines
  rfe_line_index u_left_index (
    .ref_slot  (current.ref_slot),
    .plane     (current.plane),
    .column    (current.line_col),
    .row       (row_y[13:2]),
    .slot      (left_slot)
  );

  rfe_line_index u_right_index (
    .ref_slot  (current.ref_slot),
    .plane     (current.plane),
    .column    (current.line_col + 9'd1),
    .row       (row_y[13:2]),
    .slot      (right_slot)
  );

  // decide whether the row can go
  assign lines_ready = line_row_ready && left_held && (right_held || !current.two_lines);
  assign banks_free = (bank_blocked & current.bank_mask) == 4'b0;
  always_comb begin
    if (cache_row) begin
      source_ready = lines_ready && banks_free;
    end else if (edge_row) begin
      source_ready = edge_sent && hold_full;
    end else begin
      source_ready = 1'b1;
    end
  end
  assign issue = current_valid && source_ready && space && (request_ready || !last);
  assign retire = issue && last;

  // read one word from each bank that the row needs
  assign right_banks = (4'b0001 << current.first_bank) - 4'b0001;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank] = issue && cache_row && current.bank_mask[bank];
    assign bank_address[bank] = {right_banks[bank] ? right_slot : left_slot, row_y[1:0]};
  end

  // walk the clamped rows
  assign next_y = row < current.top_rows || row_y == current.row_max ? row_y : row_y + 14'd1;
  assign next_line = next_y[2] != row_y[2];
  assign release_now = cache_row && (last || next_line);

  // load the next request from the queue
  assign next_available = current_valid ? queue_count > COUNT_BITS'(1) || (queue_count == COUNT_BITS'(1) && queue_push) : queue_count != '0 || queue_push;
  assign stream_index = !current_valid ? queue_head : (queue_head == INDEX_BITS'(DEPTH - 1) ? '0 : queue_head + 1'b1);
  assign load = next_available && (!current_valid || retire);

  rfe_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= stream_entry;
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
      row_y <= stream_entry.first_row;
      line_row <= 3'd0;
    end else if (issue) begin
      row <= row + 5'd1;
      row_y <= next_y;
      line_row <= line_row + 3'(next_line);
    end
  end

  // The hold register is read in the first merge stage, so a new edge
  // request waits until no row of the previous one is left before it.
  assign hold_busy = (issue && edge_row) || (stage_valid && stage_hold) || merge_hold_busy;
  assign raise_source = load ? stream_entry : current;
  assign raise = load ? stream_entry.kind == KIND_EDGE && !hold_busy : current_valid && edge_row && !edge_sent && !hold_busy;
  assign edge_start = raise;
  assign edge_first_word = raise_source.edge_start[1:0];
  assign edge_word_count = raise_source.edge_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_sent <= 1'b0;
      edge_req_valid <= 1'b0;
    end else begin
      if (load || raise) begin
        edge_sent <= raise;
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
      edge_req_ref <= raise_source.ref_slot;
      edge_req_plane <= raise_source.plane;
      edge_req_side <= raise_source.edge_side;
      edge_req_fixed <= raise_source.edge_fixed;
      edge_req_start <= {raise_source.edge_start, 3'b000};
      edge_req_words <= raise_source.edge_words;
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
    stage_hold <= edge_row;
    stage_zero <= !cache_row && !edge_row;
    stage_last <= last;
    stage_tag <= current.tag;
    stage_select.by_row <= edge_row && current.edge_side[1];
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
