// Lane types

package rfe_lane_pkg;

  // queue entries of each lane, and the top's credits for them (4 to 16)
  localparam int LANE_QUEUE_DEPTH = 6;

  // clamped footprint corners of a queued request
  typedef struct packed {
    logic [11:0] tag;
    logic [3:0]  ref_slot;
    logic [1:0]  plane;
    logic [1:0]  width_code;
    logic [1:0]  height_code;
    logic [1:0]  taps_code;
    logic        x_first_low;
    logic        x_first_high;
    logic        x_last_low;
    logic        x_last_high;
    logic        y_first_low;
    logic        y_first_high;
    logic        y_last_low;
    logic        y_last_high;
    logic [4:0]  x_first;
    logic [4:0]  y_first;
    logic [13:0] column_first;
    logic [5:3]  column_last;
    logic [13:0] row_first;
    logic [5:2]  row_last;
    logic [4:0]  x_min;
    logic [4:0]  x_max;
    logic [13:0] y_min;
    logic [13:0] y_max;
    logic [13:0] edge_fixed;
  } request_t;

  // sources of a merge output
  localparam logic [1:0] SOURCE_ROTATED = 2'd0;
  localparam logic [1:0] SOURCE_LOW = 2'd1;
  localparam logic [1:0] SOURCE_HIGH = 2'd2;
  localparam logic [1:0] SOURCE_LAST = 2'd3;

  // column selects of one row before expansion
  typedef struct packed {
    logic       by_row;
    logic [4:0] row_sample;
    logic [4:0] origin;
    logic [4:0] last_column;
    logic [4:0] low_count;
    logic [4:0] high_start;
    logic [4:0] low_sample;
    logic [4:0] high_sample;
  } select_t;

  // tell whether a footprint needs no cache line
  function automatic logic needs_no_line(input request_t request);
    return request.plane == 2'd3 || request.x_last_low || request.x_first_high || request.y_last_low || request.y_first_high;
  endfunction

endpackage
