// Lane partition

module rfe_lane #(
  parameter int LANE_QUEUE_DEPTH = rfe_lane_pkg::LANE_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         disp_valid,
  input  logic [151:0] disp_data,
  output logic         disp_credit,

  input  logic         ctl_clear,
  output logic         ctl_idle,
  output logic         ctl_bad_plane,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [3:0]   miss_ref,
  output logic [1:0]   miss_plane,
  output logic [8:0]   miss_col,
  output logic [11:0]  miss_row,
  output logic [5:0]   miss_slot,

  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic [2:0]   fill_beat,
  input  logic [255:0] fill_data,

  output logic         edge_req_valid,
  input  logic         edge_req_ready,
  output logic [3:0]   edge_req_ref,
  output logic [1:0]   edge_req_plane,
  output logic [1:0]   edge_req_side,
  output logic [13:0]  edge_req_fixed,
  output logic [13:0]  edge_req_start,
  output logic [2:0]   edge_req_words,
  output logic [13:0]  edge_req_low,
  output logic [13:0]  edge_req_high,
  input  logic         edge_data_valid,
  input  logic [79:0]  edge_data,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [239:0] row_data,
  output logic [11:0]  row_tag,
  output logic         row_last
);

  import rfe_lane_pkg::*;

  localparam int INDEX_BITS = $clog2(LANE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);

  // check the depth that the pin counts and the top's credits are sized for
  initial assert (LANE_QUEUE_DEPTH >= 4 && LANE_QUEUE_DEPTH <= 16);

  logic                  request_valid;
  logic [151:0]          request;
  logic                  chroma;
  logic [151:0]          plane_request;
  logic                  request_clock;
  logic                  clear;
  request_t              corners;
  logic [5:0]            first_slot;
  logic [INDEX_BITS:0]   queue_tail;
  logic [INDEX_BITS-1:0] queue_head;
  logic [COUNT_BITS-1:0] queue_count;
  logic [INDEX_BITS-1:0] look_index;
  request_t              look_entry;
  logic [INDEX_BITS-1:0] stream_index;
  request_t              stream_entry;
  logic                  retire;
  logic [2:0]            line_row;
  logic                  line_row_ready;
  logic                  request_ready;
  logic [5:0]            left_slot;
  logic [5:0]            right_slot;
  logic                  left_held;
  logic                  right_held;
  logic                  release_left;
  logic [5:0]            release_left_slot;
  logic                  release_right;
  logic [5:0]            release_right_slot;
  logic                  fill_done;
  logic [5:0]            fill_done_slot;
  logic [3:0]            bank_blocked;
  logic [3:0]            bank_read;
  logic [3:0][7:0]       bank_address;
  logic [3:0]            fill_write;
  logic [3:0][7:0]       fill_address;
  logic [3:0][79:0]      fill_word;
  logic [3:0][79:0]      bank_data;
  logic                  space;
  logic                  issue;
  logic                  hold_full;
  logic                  hold_waiting;
  logic [1:0][319:0]     hold_data;
  logic [1:0]            merge_hold_busy;
  logic                  edge_start;
  logic                  edge_buffer;
  logic [1:0]            edge_first_word;
  logic [2:0]            edge_word_count;
  logic                  stage_valid;
  logic                  stage_hold;
  logic                  stage_buffer;
  logic                  stage_zero;
  logic                  stage_last;
  logic [11:0]           stage_tag;
  select_t               stage_select;
  logic                  merged_valid;
  logic [239:0]          merged_data;
  logic [11:0]           merged_tag;
  logic                  merged_last;
  logic                  lookup_busy;
  logic [63:0]           pending;
  logic                  stream_busy;
  logic                  fill_busy;
  logic                  output_empty;

  // tie the scan outputs low until the chains are stitched
  assign scan_out = 4'b0000;

  // capture the dispatched request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      clear <= 1'b0;
    end else begin
      request_valid <= disp_valid;
      clear <= ctl_clear;
    end
  end

  rfe_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (disp_valid),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  // The bounds are halved for chroma as the request is captured, which
  // takes the plane decode out of the footprint stage.
  assign chroma = disp_data[67:66] == 2'd1 || disp_data[67:66] == 2'd2;
  assign plane_request[95:0] = disp_data[95:0];
  assign plane_request[109:96] = chroma ? {1'b0, disp_data[109:97]} : disp_data[109:96];
  assign plane_request[123:110] = chroma ? {1'b0, disp_data[123:111]} : disp_data[123:110];
  assign plane_request[137:124] = chroma ? {1'b0, disp_data[137:125]} : disp_data[137:124];
  assign plane_request[151:138] = chroma ? {1'b0, disp_data[151:139]} : disp_data[151:138];

  always_ff @(posedge request_clock) begin
    request <= plane_request;
  end

  // clamp the footprint corners and queue them
  rfe_footprint u_footprint (
    .request    (request),
    .corners    (corners),
    .first_slot (first_slot)
  );

  rfe_req_queue #(
    .DEPTH (LANE_QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (request_valid),
    .push_entry   (corners),
    .pop          (retire),
    .tail         (queue_tail),
    .head         (queue_head),
    .count        (queue_count),
    .look_index   (look_index),
    .look_entry   (look_entry),
    .stream_index (stream_index),
    .stream_entry (stream_entry)
  );

  // look up and pin the lines ahead of the rows
  rfe_tag_lookup #(
    .DEPTH (LANE_QUEUE_DEPTH)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_clear          (clear),
    .queue_tail         (queue_tail),
    .queue_push         (request_valid),
    .push_entry         (corners),
    .push_slot          (first_slot),
    .look_index         (look_index),
    .look_entry         (look_entry),
    .retire             (retire),
    .stream_line_row    (line_row),
    .line_row_ready     (line_row_ready),
    .request_ready      (request_ready),
    .left_slot          (left_slot),
    .right_slot         (right_slot),
    .left_held          (left_held),
    .right_held         (right_held),
    .release_left       (release_left),
    .release_left_slot  (release_left_slot),
    .release_right      (release_right),
    .release_right_slot (release_right_slot),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_ref           (miss_ref),
    .miss_plane         (miss_plane),
    .miss_col           (miss_col),
    .miss_row           (miss_row),
    .miss_slot          (miss_slot),
    .pending            (pending),
    .busy               (lookup_busy)
  );

  // issue rows
  rfe_row_stream #(
    .DEPTH (LANE_QUEUE_DEPTH)
  ) u_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .queue_count        (queue_count),
    .queue_head         (queue_head),
    .stream_index       (stream_index),
    .stream_entry       (stream_entry),
    .retire             (retire),
    .line_row           (line_row),
    .line_row_ready     (line_row_ready),
    .request_ready      (request_ready),
    .left_slot          (left_slot),
    .right_slot         (right_slot),
    .left_held          (left_held),
    .right_held         (right_held),
    .bank_blocked       (bank_blocked),
    .space              (space),
    .issue              (issue),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .hold_full          (hold_full),
    .merge_hold_busy    (merge_hold_busy),
    .edge_start         (edge_start),
    .edge_buffer        (edge_buffer),
    .edge_first_word    (edge_first_word),
    .edge_word_count    (edge_word_count),
    .edge_req_valid     (edge_req_valid),
    .edge_req_ready     (edge_req_ready),
    .edge_req_ref       (edge_req_ref),
    .edge_req_plane     (edge_req_plane),
    .edge_req_side      (edge_req_side),
    .edge_req_fixed     (edge_req_fixed),
    .edge_req_start     (edge_req_start),
    .edge_req_words     (edge_req_words),
    .edge_req_low       (edge_req_low),
    .edge_req_high      (edge_req_high),
    .stage_valid        (stage_valid),
    .stage_hold         (stage_hold),
    .stage_buffer       (stage_buffer),
    .stage_zero         (stage_zero),
    .stage_last         (stage_last),
    .stage_tag          (stage_tag),
    .stage_select       (stage_select),
    .release_left       (release_left),
    .release_left_slot  (release_left_slot),
    .release_right      (release_right),
    .release_right_slot (release_right_slot),
    .busy               (stream_busy)
  );

  // buffer fill words for the banks
  rfe_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .pending       (pending),
    .row_read      (bank_read),
    .bank_blocked  (bank_blocked),
    .write         (fill_write),
    .write_address (fill_address),
    .write_data    (fill_word),
    .done          (fill_done),
    .done_slot     (fill_done_slot),
    .busy          (fill_busy)
  );

  // give each bank to a row read first, else to a fill word
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [127:0] read_word;

    rfe_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_read[bank] || fill_write[bank]),
      .we    (fill_write[bank]),
      .addr  (bank_read[bank] ? bank_address[bank] : fill_address[bank]),
      .wdata ({48'b0, fill_word[bank]}),
      .rdata (read_word)
    );

    assign bank_data[bank] = read_word[79:0];
  end

  // hold the edge words of two edge requests
  rfe_edge_hold u_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (edge_start),
    .buffer          (edge_buffer),
    .first_word      (edge_first_word),
    .word_count      (edge_word_count),
    .edge_data_valid (edge_data_valid),
    .edge_data       (edge_data),
    .hold_data       (hold_data),
    .full            (hold_full),
    .waiting         (hold_waiting)
  );

  // merge the samples of each row
  rfe_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_data    (bank_data),
    .hold_data    (hold_data),
    .stage_valid  (stage_valid),
    .stage_hold   (stage_hold),
    .stage_buffer (stage_buffer),
    .stage_zero   (stage_zero),
    .stage_last   (stage_last),
    .stage_tag    (stage_tag),
    .stage_select (stage_select),
    .hold_busy    (merge_hold_busy),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_tag   (merged_tag),
    .merged_last  (merged_last)
  );

  // drive the row port
  rfe_row_out u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .space        (space),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_tag   (merged_tag),
    .merged_last  (merged_last),
    .row_ready    (row_ready),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_tag      (row_tag),
    .row_last     (row_last),
    .empty        (output_empty)
  );

  // report credits, plane 3 and idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
      ctl_bad_plane <= 1'b0;
      ctl_idle <= 1'b0;
    end else begin
      disp_credit <= retire;
      ctl_bad_plane <= request_valid && request[67:66] == 2'd3;
      ctl_idle <= !request_valid && queue_count == '0 && !stream_busy && output_empty && !lookup_busy && !fill_busy && !hold_waiting;
    end
  end

endmodule
