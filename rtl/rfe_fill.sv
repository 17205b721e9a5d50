// Fill beats into the banks

module rfe_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fill_valid,
  input  logic [5:0]       fill_slot,
  input  logic [2:0]       fill_beat,
  input  logic [255:0]     fill_data,

  input  logic [63:0]      pending,
  input  logic [3:0]       row_read,
  output logic [3:0]       bank_blocked,
  output logic [3:0]       write,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][79:0] write_data,

  output logic             done,
  output logic [5:0]       done_slot,
  output logic             busy
);

  localparam int BUFFER_DEPTH = 2;
  localparam int LINE_DEPTH = 4;

  logic                       beat_valid;
  logic                       beat_taken;
  logic [5:0]                 beat_slot;
  logic [2:0]                 beat_number;
  logic [15:0][9:0]           beat_samples;
  logic                       beat_clock;
  logic [3:0]                 incoming;
  logic [3:0]                 last_written;
  logic [LINE_DEPTH-1:0][5:0] line_slots;
  logic [1:0]                 line_write;
  logic [1:0]                 line_read;
  logic [2:0]                 line_count;
  logic [3:0]                 banks_finished;

  // capture the beat, keeping bits 15:6 of each container
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  rfe_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (fill_valid),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_slot <= fill_slot;
    beat_number <= fill_beat;
    for (int sample = 0; sample < 16; sample++) begin
      beat_samples[sample] <= fill_data[16 * sample + 6 +: 10];
    end
  end

  // take only beats for a slot that waits for its fill
  assign beat_taken = beat_valid && pending[beat_slot];

  // buffer the words of each bank until a row leaves it free
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [BUFFER_DEPTH-1:0][7:0]  entry_address;
    logic [BUFFER_DEPTH-1:0][79:0] entry_data;
    logic [BUFFER_DEPTH-1:0]       entry_last;
    logic                          write_pointer;
    logic                          read_pointer;
    logic [1:0]                    count;

    assign incoming[bank] = beat_taken && beat_number[0] == 1'(bank / 2);
    assign write[bank] = count != 2'd0 && !row_read[bank];
    assign write_address[bank] = entry_address[read_pointer];
    assign write_data[bank] = entry_data[read_pointer];
    assign last_written[bank] = write[bank] && entry_last[read_pointer];

    // A full buffer writes before any row read, so a word can always enter.
    assign bank_blocked[bank] = count == 2'(BUFFER_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= 2'd0;
      end else begin
        if (incoming[bank]) begin
          write_pointer <= !write_pointer;
        end
        if (write[bank]) begin
          read_pointer <= !read_pointer;
        end
        count <= count + 2'(incoming[bank]) - 2'(write[bank]);
      end
    end

    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      logic entry_clock;

      rfe_clock_gate u_gate (
        .clk     (clk),
        .enable  (incoming[bank] && write_pointer == 1'(entry)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      logic [7:0]  stored_address;
      logic [79:0] stored_data;
      logic        stored_last;

      always_ff @(posedge entry_clock) begin
        stored_address <= {beat_slot, beat_number[2:1]};
        stored_data <= beat_samples[8 * (bank % 2) +: 8];
        stored_last <= beat_number[2:1] == 2'd3;
      end

      assign entry_address[entry] = stored_address;
      assign entry_data[entry] = stored_data;
      assign entry_last[entry] = stored_last;
    end
  end

  // Lines complete in the order of their first beats, since a lane's
  // fills share one AXI ID. A line is done when every bank has written its
  // last word, counted per bank against the oldest unfinished line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write <= 2'd0;
      line_read <= 2'd0;
      line_count <= 3'd0;
    end else begin
      if (beat_taken && beat_number == 3'd0) begin
        line_write <= line_write + 2'd1;
      end
      if (done) begin
        line_read <= line_read + 2'd1;
      end
      line_count <= line_count + 3'(beat_taken && beat_number == 3'd0) - 3'(done);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && beat_number == 3'd0) begin
      line_slots[line_write] <= beat_slot;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_finish
    logic [2:0] finished;

    assign banks_finished[bank] = finished != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finished <= 3'd0;
      end else begin
        finished <= finished + 3'(last_written[bank]) - 3'(done);
      end
    end
  end

  assign done = line_count != 3'd0 && banks_finished == 4'b1111;
  assign done_slot = line_slots[line_read];
  assign busy = beat_valid || line_count != 3'd0;

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the bound on lines being written
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) line_count <= 3'(LINE_DEPTH));

endmodule
