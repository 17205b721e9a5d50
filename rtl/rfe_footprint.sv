// Footprint corners

module rfe_footprint
  import rfe_lane_pkg::*;
(
  input  logic [151:0] request,
  output request_t     corners,
  output logic [5:0]   first_slot
);

  logic [13:0] x;
  logic [13:0] y;
  logic [17:0] vector_x;
  logic [17:0] vector_y;
  logic [1:0]  taps_code;
  logic [1:0]  plane;
  logic [17:0] x_min;
  logic [17:0] x_max;
  logic [17:0] y_min;
  logic [17:0] y_max;
  logic [17:0] taps;
  logic [17:0] x_span;
  logic [17:0] y_span;
  logic [17:0] x_first;
  logic [17:0] x_last;
  logic [17:0] y_first;
  logic [17:0] y_last;
  logic [17:0] x_first_below;
  logic [17:0] x_first_above;
  logic [17:0] x_last_below;
  logic [17:0] x_last_above;
  logic [17:0] y_first_below;
  logic [17:0] y_first_above;
  logic [17:0] y_last_below;
  logic [17:0] y_last_above;

  // Add four operands and a small constant through two carry-save levels
  // and one adder. The constant fills the empty low bits of the carries,
  // which saves an incrementer on a bound.
  function automatic logic [17:0] sum4(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c, input logic [17:0] d, input logic [1:0] plus);
    logic [17:0] sum_one;
    logic [17:0] carry_one;
    logic [17:0] sum_two;
    logic [17:0] carry_two;
    sum_one = a ^ b ^ c;
    carry_one = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), plus[0]};
    sum_two = sum_one ^ carry_one ^ d;
    carry_two = {(sum_one[16:0] & carry_one[16:0]) | (sum_one[16:0] & d[16:0]) | (carry_one[16:0] & d[16:0]), plus[1]};
    return sum_two + carry_two;
  endfunction

  // unpack the request
  assign x = request[13:0];
  assign y = request[27:14];
  assign vector_x = {{2{request[43]}}, request[43:28]};
  assign vector_y = {{2{request[59]}}, request[59:44]};
  assign taps_code = request[65:64];
  assign plane = request[67:66];

  // take the bounds, already in samples of the plane
  assign x_min = {4'b0000, request[109:96]};
  assign x_max = {4'b0000, request[123:110]};
  assign y_min = {4'b0000, request[137:124]};
  assign y_max = {4'b0000, request[151:138]};

  // size the footprint beyond its origin
  assign taps = {16'b0, taps_code};
  assign x_span = {13'b0, 5'd2 << request[61:60]} + {15'b0, taps_code, 1'b0};
  assign y_span = {13'b0, 5'd2 << request[63:62]} + {15'b0, taps_code, 1'b0};

  // place the corners
  assign x_first = {4'b0000, x} + vector_x - taps;
  assign y_first = {4'b0000, y} + vector_y - taps;
  assign x_last = {4'b0000, x} + vector_x - taps + x_span;
  assign y_last = {4'b0000, y} + vector_y - taps + y_span;

  // Each bound compare is a sum of its own, so that it runs beside the
  // corner adders instead of after them.
  assign x_first_below = sum4({4'b0000, x}, vector_x, ~taps, ~x_min, 2'b11);
  assign x_first_above = sum4(x_max, ~{4'b0000, x}, ~vector_x, taps, 2'b11);
  assign x_last_below = sum4({4'b0000, x}, vector_x, x_span - taps, ~x_min, 2'b01);
  assign x_last_above = sum4(x_max, ~{4'b0000, x}, ~vector_x, taps - x_span, 2'b11);
  assign y_first_below = sum4({4'b0000, y}, vector_y, ~taps, ~y_min, 2'b11);
  assign y_first_above = sum4(y_max, ~{4'b0000, y}, ~vector_y, taps, 2'b11);
  assign y_last_below = sum4({4'b0000, y}, vector_y, y_span - taps, ~y_min, 2'b01);
  assign y_last_above = sum4(y_max, ~{4'b0000, y}, ~vector_y, taps - y_span, 2'b11);

  // The slot of the first line goes straight to the tag SRAM, so it is
  // picked from slots worked out for each clamp case, and the bound
  // compares come last.
  logic [2:0][8:0]      column_case;
  logic [2:0][11:0]     row_case;
  logic [2:0][2:0][5:0] slot_case;
  logic [1:0]           column_choice;
  logic [1:0]           row_choice;

  assign column_case[0] = x_first[13:5];
  assign column_case[1] = x_min[13:5];
  assign column_case[2] = x_max[13:5];
  assign row_case[0] = {y_first[13:2]};
  assign row_case[1] = y_min[13:2];
  assign row_case[2] = y_max[13:2];

  for (genvar column = 0; column < 3; column++) begin : g_column_case
    for (genvar row = 0; row < 3; row++) begin : g_row_case
      rfe_line_index u_index (
        .ref_slot (request[71:68]),
        .plane    (plane),
        .column   (column_case[column]),
        .row      (row_case[row]),
        .slot     (slot_case[column][row])
      );
    end
  end

  assign column_choice = x_first_below[17] ? 2'd1 : (x_first_above[17] ? 2'd2 : 2'd0);
  assign row_choice = y_first_below[17] ? 2'd1 : (y_first_above[17] ? 2'd2 : 2'd0);
  assign first_slot = slot_case[column_choice][row_choice];

  // fill the queue entry
  always_comb begin
    corners.tag = request[95:84];
    corners.ref_slot = request[71:68];
    corners.plane = plane;
    corners.width_code = request[61:60];
    corners.height_code = request[63:62];
    corners.taps_code = taps_code;
    corners.x_first_low = x_first_below[17];
    corners.x_first_high = x_first_above[17];
    corners.x_last_low = x_last_below[17];
    corners.x_last_high = x_last_above[17];
    corners.y_first_low = y_first_below[17];
    corners.y_first_high = y_first_above[17];
    corners.y_last_low = y_last_below[17];
    corners.y_last_high = y_last_above[17];
    corners.x_first = x_first[4:0];
    corners.y_first = y_first[4:0];
    corners.column_first = x_first_below[17] ? x_min[13:0] : (x_first_above[17] ? x_max[13:0] : x_first[13:0]);
    corners.column_last = x_last_below[17] ? x_min[5:3] : (x_last_above[17] ? x_max[5:3] : x_last[5:3]);
    corners.row_first = y_first_below[17] ? y_min[13:0] : (y_first_above[17] ? y_max[13:0] : y_first[13:0]);
    corners.row_last = y_last_below[17] ? y_min[5:2] : (y_last_above[17] ? y_max[5:2] : y_last[5:2]);
    corners.x_min = x_min[4:0];
    corners.x_max = x_max[4:0];
    corners.y_min = y_min[13:0];
    corners.y_max = y_max[13:0];
    if (y_last_below[17]) begin
      corners.edge_fixed = y_min[13:0];
    end else if (y_first_above[17]) begin
      corners.edge_fixed = y_max[13:0];
    end else if (x_last_below[17]) begin
      corners.edge_fixed = x_min[13:0];
    end else begin
      corners.edge_fixed = x_max[13:0];
    end
  end

endmodule
