// Lane types

package rfe_lane_pkg;

  // row sources
  localparam logic [1:0] KIND_CACHE = 2'd0;
  localparam logic [1:0] KIND_EDGE = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  // request after the footprint stage
  typedef struct packed {
    logic [11:0] tag;
    logic [3:0]  ref_slot;
    logic [1:0]  plane;
    logic [1:0]  kind;
    logic [4:0]  last_row;
    logic [13:0] first_row;
    logic [4:0]  top_rows;
    logic [13:0] row_max;
    logic [2:0]  last_line_row;
    logic [8:0]  line_col;
    logic        two_lines;
    logic [1:0]  first_bank;
    logic [3:0]  bank_mask;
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
  } request_t;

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

endpackage
