// Request footprint

module rfe_footprint
  import rfe_lane_pkg::*;
(
  input  logic [151:0] request,
  output request_t     descriptor
);

  logic [13:0]        x;
  logic [13:0]        y;
  logic [15:0]        vector_x;
  logic [15:0]        vector_y;
  logic [1:0]         width_code;
  logic [1:0]         height_code;
  logic [1:0]         taps_code;
  logic [1:0]         plane;
  logic [13:0]        tile_x_min;
  logic [13:0]        tile_x_max;
  logic [13:0]        tile_y_min;
  logic [13:0]        tile_y_max;
  logic               chroma;
  logic [13:0]        x_min;
  logic [13:0]        x_max;
  logic [13:0]        y_min;
  logic [13:0]        y_max;
  logic signed [17:0] x_low;
  logic signed [17:0] x_high;
  logic signed [17:0] y_low;
  logic signed [17:0] y_high;
  logic [4:0]         block_width;
  logic [4:0]         block_height;
  logic [4:0]         last_column;
  logic [4:0]         last_row;
  logic signed [17:0] x_first;
  logic signed [17:0] x_last;
  logic signed [17:0] y_first;
  logic signed [17:0] y_last;
  logic               x_first_low;
  logic               x_first_high;
  logic               x_last_low;
  logic               x_last_high;
  logic               y_first_low;
  logic               y_first_high;
  logic               y_last_low;
  logic               y_last_high;
  logic [13:0]        column_first;
  logic [13:0]        column_last;
  logic [13:0]        row_first;
  logic [13:0]        row_last;
  logic [4:0]         low_distance;
  logic [4:0]         high_distance;
  logic [4:0]         top_distance;
  logic [2:0]         column_word_span;
  logic [2:0]         row_word_span;
  logic [3:0]         bank_mask;
  logic               outside;
  logic [1:0]         edge_side;

  // unpack request and bounds
  assign x = request[13:0];
  assign y = request[27:14];
  assign vector_x = request[43:28];
  assign vector_y = request[59:44];
  assign width_code = request[61:60];
  assign height_code = request[63:62];
  assign taps_code = request[65:64];
  assign plane = request[67:66];
  assign tile_x_min = request[109:96];
  assign tile_x_max = request[123:110];
  assign tile_y_min = request[137:124];
  assign tile_y_max = request[151:138];

  // halve the bounds for chroma
  assign chroma = plane == 2'd1 || plane == 2'd2;
  assign x_min = chroma ? {1'b0, tile_x_min[13:1]} : tile_x_min;
  assign x_max = chroma ? {1'b0, tile_x_max[13:1]} : tile_x_max;
  assign y_min = chroma ? {1'b0, tile_y_min[13:1]} : tile_y_min;
  assign y_max = chroma ? {1'b0, tile_y_max[13:1]} : tile_y_max;
  assign x_low = {4'b0000, x_min};
  assign x_high = {4'b0000, x_max};
  assign y_low = {4'b0000, y_min};
  assign y_high = {4'b0000, y_max};

  // size the footprint
  assign block_width = 5'd2 << width_code;
  assign block_height = 5'd2 << height_code;
  assign last_column = block_width + {2'b00, taps_code, 1'b0};
  assign last_row = block_height + {2'b00, taps_code, 1'b0};

  // place the footprint
  assign x_first = {4'b0000, x} + {{2{vector_x[15]}}, vector_x} - {16'b0, taps_code};
  assign y_first = {4'b0000, y} + {{2{vector_y[15]}}, vector_y} - {16'b0, taps_code};
  assign x_last = x_first + {13'b0, last_column};
  assign y_last = y_first + {13'b0, last_row};

  // compare against the tile
  assign x_first_low = x_first < x_low;
  assign x_first_high = x_first > x_high;
  assign x_last_low = x_last < x_low;
  assign x_last_high = x_last > x_high;
  assign y_first_low = y_first < y_low;
  assign y_first_high = y_first > y_high;
  assign y_last_low = y_last < y_low;
  assign y_last_high = y_last > y_high;

  // clamp the corners
  assign column_first = x_first_low ? x_min : (x_first_high ? x_max : x_first[13:0]);
  assign column_last = x_last_low ? x_min : (x_last_high ? x_max : x_last[13:0]);
  assign row_first = y_first_low ? y_min : (y_first_high ? y_max : y_first[13:0]);
  assign row_last = y_last_low ? y_min : (y_last_high ? y_max : y_last[13:0]);

  // count clamped outputs and rows
  assign low_distance = x_min[4:0] - x_first[4:0];
  assign high_distance = x_max[4:0] - x_first[4:0] + 5'd1;
  assign top_distance = y_min[4:0] - y_first[4:0];

  // mark the banks that a row reads
  assign column_word_span = column_last[5:3] - column_first[5:3];
  assign row_word_span = row_last[5:3] - row_first[5:3];
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_mask[bank] = 2'(bank - int'(column_first[4:3])) <= column_word_span[1:0];
    end
  end

  // pick the edge for footprints outside the tile
  assign outside = y_last_low || y_first_high || x_last_low || x_first_high;
  always_comb begin
    if (y_last_low) begin
      edge_side = 2'd0;
    end else if (y_first_high) begin
      edge_side = 2'd1;
    end else if (x_last_low) begin
      edge_side = 2'd2;
    end else begin
      edge_side = 2'd3;
    end
  end

  // fill the descriptor
  always_comb begin
    descriptor.tag = request[95:84];
    descriptor.ref_slot = request[71:68];
    descriptor.plane = plane;
    if (plane == 2'd3) begin
      descriptor.kind = KIND_ZERO;
    end else if (outside) begin
      descriptor.kind = KIND_EDGE;
    end else begin
      descriptor.kind = KIND_CACHE;
    end
    descriptor.last_row = last_row;
    descriptor.first_row = row_first;
    descriptor.top_rows = y_first_low ? top_distance : 5'd0;
    descriptor.row_max = y_max;
    descriptor.last_line_row = row_last[4:2] - row_first[4:2];
    descriptor.line_col = column_first[13:5];
    descriptor.two_lines = column_last[5] != column_first[5];
    descriptor.first_bank = column_first[4:3];
    descriptor.bank_mask = bank_mask;
    descriptor.origin = x_first[4:0];
    descriptor.last_column = last_column;
    descriptor.low_count = x_last_low ? 5'd24 : (x_first_low ? low_distance : 5'd0);
    descriptor.high_start = !x_last_high ? 5'd24 : (x_first_high ? 5'd0 : high_distance);
    descriptor.low_sample = x_min[4:0];
    descriptor.high_sample = x_max[4:0];
    descriptor.edge_side = edge_side;
    case (edge_side)
      2'd0: descriptor.edge_fixed = y_min;
      2'd1: descriptor.edge_fixed = y_max;
      2'd2: descriptor.edge_fixed = x_min;
      default: descriptor.edge_fixed = x_max;
    endcase
    descriptor.edge_start = edge_side[1] ? row_first[13:3] : column_first[13:3];
    descriptor.edge_words = (edge_side[1] ? row_word_span : column_word_span) + 3'd1;
  end

endmodule
