// Merge selects of one row

module rfe_column_select
  import rfe_lane_pkg::*;
(
  input  select_t          select,
  output logic [4:0]       rotation,
  output logic [4:0]       low_select,
  output logic [4:0]       high_select,
  output logic [4:0]       last_select,
  output logic [23:0][1:0] source
);

  // Output p takes sample (origin + p) mod 32 unless it is clamped or past
  // the footprint width, so one rotation and three shared samples cover
  // every row, and edge rows that repeat one sample use the low one.
  assign rotation = select.origin;
  assign low_select = select.by_row ? select.row_sample : select.low_sample;
  assign high_select = select.high_sample;
  assign last_select = select.origin + select.last_column;

  // choose the source of each output
  always_comb begin
    for (int output_index = 0; output_index < 24; output_index++) begin
      if (select.by_row || 5'(output_index) < select.low_count) begin
        source[output_index] = SOURCE_LOW;
      end else if (5'(output_index) >= select.high_start) begin
        source[output_index] = SOURCE_HIGH;
      end else if (5'(output_index) >= select.last_column) begin
        source[output_index] = SOURCE_LAST;
      end else begin
        source[output_index] = SOURCE_ROTATED;
      end
    end
  end

endmodule
