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

  // copies of the hold flag, one for each group of 40 samples
  localparam int HOLD_COPIES = 8;

  logic [319:0]                 bank_words;
  logic [23:0][4:0]             column;
  logic                         first_valid;
  logic                         first_zero;
  logic                         first_last;
  logic [11:0]                  first_tag;
  logic [HOLD_COPIES-1:0]       first_hold;
  logic [23:0][4:0]             low_select;
  logic [23:0][4:0]             high_select;
  logic                         first_clock;
  logic [31:0][9:0]             samples;
  logic [23:0][9:0]             low_sample;
  logic [23:0][9:0]             high_sample;
  logic                         second_valid;
  logic                         second_zero;
  logic                         second_last;
  logic [11:0]                  second_tag;
  logic [23:0][9:0]             second_low;
  logic [23:0][9:0]             second_high;
  logic                         second_clock;

  // capture bank words in the cycle after every read
  always_ff @(posedge clk) begin
    bank_words <= bank_data;
  end

  // expand the selects of the row
  rfe_column_select u_select (
    .select (stage_select),
    .column (column)
  );

  // register the row for the first stage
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
    first_zero <= stage_zero;
    first_last <= stage_last;
    first_tag <= stage_tag;
  end

  // Each half of the first stage, and each group of samples, has its own
  // copy of its select, placed beside the gates that it drives. Keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge first_clock) begin
    first_hold <= {HOLD_COPIES{stage_hold}};
  end

  (* keep *)
  always_ff @(posedge first_clock) begin
    low_select <= column;
  end

  (* keep *)
  always_ff @(posedge first_clock) begin
    high_select <= column;
  end

  // pick the sample within each half of the 32
  always_comb begin
    for (int sample = 0; sample < 32; sample++) begin
      samples[sample] = first_hold[sample * HOLD_COPIES / 32] ? hold_data[10 * sample +: 10] : bank_words[10 * sample +: 10];
    end
  end

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      low_sample[index] = 10'd0;
      high_sample[index] = 10'd0;
      for (int sample = 0; sample < 16; sample++) begin
        low_sample[index] = low_sample[index] | (samples[sample] & {10{low_select[index] == 5'(sample)}});
        high_sample[index] = high_sample[index] | (samples[16 + sample] & {10{high_select[index] == 5'(16 + sample)}});
      end
    end
  end

  assign hold_busy = first_valid && first_hold[0];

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
    second_low <= low_sample;
    second_high <= high_sample;
  end

  // join the halves, or give zero for plane 3
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      merged_data[10 * index +: 10] = (second_low[index] | second_high[index]) & {10{!second_zero}};
    end
  end

  assign merged_valid = second_valid;
  assign merged_tag = second_tag;
  assign merged_last = second_last;

endmodule
