// Sample merge

module rfe_merge
  import rfe_lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][79:0] bank_data,
  input  logic [1:0][319:0] hold_data,
  input  logic             stage_valid,
  input  logic             stage_hold,
  input  logic             stage_buffer,
  input  logic             stage_zero,
  input  logic             stage_last,
  input  logic [11:0]      stage_tag,
  input  select_t          stage_select,
  output logic [1:0]       hold_busy,
  output logic             merged_valid,
  output logic [239:0]     merged_data,
  output logic [11:0]      merged_tag,
  output logic             merged_last
);

  logic [319:0]     bank_words;
  logic [4:0]       rotation;
  logic [4:0]       low_select;
  logic [4:0]       high_select;
  logic [4:0]       last_select;
  logic [23:0][1:0] source;
  logic             first_valid;
  logic             first_zero;
  logic             first_last;
  logic [11:0]      first_tag;
  logic [23:0][1:0] first_source;
  logic [9:0]       first_take_bank;
  logic [9:0]       first_take_low;
  logic [9:0]       first_take_high;
  logic [9:0][4:0]  first_rotation;
  logic [9:0][4:0]  first_low;
  logic [9:0][4:0]  first_high;
  logic [9:0][4:0]  first_last_select;
  logic             first_clock;
  logic [31:0][9:0] samples;
  logic [23:0][9:0] rotated;
  logic [9:0]       low_sample;
  logic [9:0]       high_sample;
  logic [9:0]       last_sample;
  logic             second_valid;
  logic             second_zero;
  logic             second_last;
  logic [11:0]      second_tag;
  logic [23:0][1:0] second_source;
  logic [23:0][9:0] second_rotated;
  logic [9:0]       second_low;
  logic [9:0]       second_high;
  logic [9:0]       second_last_sample;
  logic             second_clock;

  // capture bank words in the cycle after every read
  always_ff @(posedge clk) begin
    bank_words <= bank_data;
  end

  // work out the selects of the row
  rfe_column_select u_select (
    .select      (stage_select),
    .rotation    (rotation),
    .low_select  (low_select),
    .high_select (high_select),
    .last_select (last_select),
    .source      (source)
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
    first_source <= source;
  end

  // Each bit of the samples has its own rotator and shared-sample picks,
  // with their own copies of the selects and of the one-hot source of the
  // words (banks or either hold register), placed beside them. Keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge first_clock) begin
    first_take_bank <= {10{!stage_hold}};
    first_take_low <= {10{stage_hold && !stage_buffer}};
    first_take_high <= {10{stage_hold && stage_buffer}};
    first_rotation <= {10{rotation}};
    first_low <= {10{low_select}};
    first_high <= {10{high_select}};
    first_last_select <= {10{last_select}};
  end

  // choose bank words or a hold register
  always_comb begin
    for (int sample = 0; sample < 32; sample++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        samples[sample][bit_index] = (first_take_bank[bit_index] & bank_words[10 * sample + bit_index])
                                   | (first_take_low[bit_index] & hold_data[0][10 * sample + bit_index])
                                   | (first_take_high[bit_index] & hold_data[1][10 * sample + bit_index]);
      end
    end
  end

  // rotate each bit plane of the 32 samples
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [31:0] bits;
      for (int sample = 0; sample < 32; sample++) begin
        bits[sample] = samples[sample][bit_index];
      end
      for (int level = 0; level < 5; level++) begin
        if (first_rotation[bit_index][level]) begin
          bits = 32'({bits, bits} >> (1 << level));
        end
      end
      for (int index = 0; index < 24; index++) begin
        rotated[index][bit_index] = bits[index];
      end
    end
  end

  // pick the three shared samples
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      low_sample[bit_index] = samples[first_low[bit_index]][bit_index];
      high_sample[bit_index] = samples[first_high[bit_index]][bit_index];
      last_sample[bit_index] = samples[first_last_select[bit_index]][bit_index];
    end
  end

  assign hold_busy = {first_valid && first_take_high[0], first_valid && first_take_low[0]};

  // register the rotated row and the shared samples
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
    second_rotated <= rotated;
    second_low <= low_sample;
    second_high <= high_sample;
    second_last_sample <= last_sample;
    second_source <= first_source;
  end

  // pick each output's source, or zero for plane 3
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      case (second_source[index])
        SOURCE_ROTATED: merged_data[10 * index +: 10] = second_rotated[index];
        SOURCE_LOW: merged_data[10 * index +: 10] = second_low;
        SOURCE_HIGH: merged_data[10 * index +: 10] = second_high;
        default: merged_data[10 * index +: 10] = second_last_sample;
      endcase
      if (second_zero) begin
        merged_data[10 * index +: 10] = 10'd0;
      end
    end
  end

  assign merged_valid = second_valid;
  assign merged_tag = second_tag;
  assign merged_last = second_last;

endmodule
