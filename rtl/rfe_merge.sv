// Sample merge

module rfe_merge
  import rfe_lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][79:0] bank_data,
  input  logic [319:0]     hold_data,
  input  logic             stage_valid,
  input  logic             stage_hold,
  input  logic             stage_zero,
  input  logic             stage_last,
  input  logic [11:0]      stage_tag,
  input  select_t          stage_select,
  output logic             hold_busy,
  output logic             merged_valid,
  output logic [239:0]     merged_data,
  output logic [11:0]      merged_tag,
  output logic             merged_last
);

  logic [319:0]      bank_words;
  logic [23:0][4:0]  column;
  logic              first_valid;
  logic              first_hold;
  logic              first_zero;
  logic              first_last;
  logic [11:0]       first_tag;
  logic [23:0][3:0]  low_select;
  logic [23:0][3:0]  high_select;
  logic [23:0]       half_select;
  logic              first_clock;
  logic [31:0][9:0]  samples;
  logic [23:0][9:0]  low_sample;
  logic [23:0][9:0]  high_sample;
  logic              second_valid;
  logic              second_zero;
  logic              second_last;
  logic [11:0]       second_tag;
  logic [23:0]       second_half;
  logic [23:0][9:0]  second_low;
  logic [23:0][9:0]  second_high;
  logic              second_clock;

  // capture bank words in the cycle after every read
  always_ff @(posedge clk) begin
    bank_words <= bank_data;
  end

  // expand the selects of the row
  rfe_column_select u_select (
    .select (stage_select),
    .column (column)
  );

  // register the row and its selects for the first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= stage_valid;
    end
  end

  rfe_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_hold <= stage_hold;
    first_zero <= stage_zero;
    first_last <= stage_last;
    first_tag <= stage_tag;
    for (int index = 0; index < 24; index++) begin
      half_select[index] <= column[index][4];
    end
  end

  // Each half of the first stage has its own copy of the selects, placed
  // beside its multiplexers. Keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge first_clock) begin
    for (int index = 0; index < 24; index++) begin
      low_select[index] <= column[index][3:0];
    end
  end

  (* keep *)
  always_ff @(posedge first_clock) begin
    for (int index = 0; index < 24; index++) begin
      high_select[index] <= column[index][3:0];
    end
  end

  // pick within each half of the 32 samples
  assign samples = first_hold ? hold_data : bank_words;
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      low_sample[index] = samples[{1'b0, low_select[index]}];
      high_sample[index] = samples[{1'b1, high_select[index]}];
    end
  end

  assign hold_busy = first_valid && first_hold;

  // register both halves for the second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  rfe_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_zero <= first_zero;
    second_last <= first_last;
    second_tag <= first_tag;
    second_half <= half_select;
    second_low <= low_sample;
    second_high <= high_sample;
  end

  // pick the half, or zero for plane 3
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      merged_data[10 * index +: 10] = second_zero ? 10'd0 : (second_half[index] ? second_high[index] : second_low[index]);
    end
  end

  assign merged_valid = second_valid;
  assign merged_tag = second_tag;
  assign merged_last = second_last;

endmodule
