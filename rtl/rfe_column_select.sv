// Merge selects of one row

module rfe_column_select
  import rfe_lane_pkg::*;
(
  input  select_t         select,
  output logic [23:0][4:0] column
);

  // choose clamp, last sample or running column for each output
  always_comb begin
    for (int output_index = 0; output_index < 24; output_index++) begin
      if (select.by_row) begin
        column[output_index] = select.row_sample;
      end else if (5'(output_index) < select.low_count) begin
        column[output_index] = select.low_sample;
      end else if (5'(output_index) >= select.high_start) begin
        column[output_index] = select.high_sample;
      end else if (5'(output_index) >= select.last_column) begin
        column[output_index] = select.origin + select.last_column;
      end else begin
        column[output_index] = select.origin + 5'(output_index);
      end
    end
  end

endmodule
