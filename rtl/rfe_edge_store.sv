// Edge sample store of one lane

module rfe_edge_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctl_clear,

  input  logic         edge_req_valid,
  output logic         edge_req_ready,
  input  logic [3:0]   edge_req_ref,
  input  logic [1:0]   edge_req_plane,
  input  logic [1:0]   edge_req_side,
  input  logic [13:0]  edge_req_fixed,
  input  logic [13:0]  edge_req_start,
  input  logic [2:0]   edge_req_words,
  input  logic [13:0]  edge_req_low,
  input  logic [13:0]  edge_req_high,
  output logic         edge_data_valid,
  output logic [79:0]  edge_data,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [3:0]   read_ref,
  output logic [1:0]   read_plane,
  output logic [11:0]  read_row,
  output logic [8:0]   read_col,
  output logic [2:0]   read_offset,
  output logic         read_long,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  output logic         idle
);

  // A segment holds 128 samples (16 words) of one edge, which is a whole
  // luma edge of a 128-sample tile. Under a pan each reference leaves its
  // tiles on one row edge and one column edge, so two references and three
  // planes take 12 segments, and the index keeps them apart. 32 segments of
  // 64 samples would double the tag registers for no gain there.
  localparam int SEGMENTS = 16;
  localparam int WORDS = 256;
  localparam int TAG_BITS = 26;

  // Request being served
  logic        busy;
  logic        take;
  logic [3:0]  ref_slot;
  logic [1:0]  plane;
  logic [1:0]  side;
  logic [13:0] fixed;
  logic [13:0] low;
  logic [13:0] high;
  logic        column;

  // Lookup stage: tag, owner and valid bit of the word at position
  logic [10:0]         position;
  logic [2:0]          to_read;
  logic [2:0]          remaining;
  logic [3:0]          index;
  logic [TAG_BITS-1:0] key;
  logic [TAG_BITS-1:0] tag [SEGMENTS];
  logic [SEGMENTS-1:0] owned;
  logic [WORDS-1:0]    valid;
  logic                tag_hit;
  logic                hit;
  logic                at_low;
  logic                at_high;
  logic                crossing;
  logic                read_now;

  // Check stage: the word read in the previous cycle
  logic                check_valid;
  logic                check_hit;
  logic                check_tag_hit;
  logic                check_at_low;
  logic                check_crossing;
  logic [10:0]         check_position;
  logic [3:0]          check_index;
  logic [TAG_BITS-1:0] check_key;
  logic                give;
  logic                miss;
  logic                take_over;
  logic [3:0]          fill_words;

  // Fill in flight
  logic        filling;
  logic [3:0]  fill_index;
  logic [3:0]  write_word;
  logic [3:0]  writes_left;
  logic [10:0] read_position;
  logic [13:0] read_sample_row;
  logic [2:0]  read_words_left;
  logic        read_last;
  logic [13:0] beat_row;
  logic        write_now;
  logic        write_last;
  logic        write_from_hold;
  logic [79:0] write_data;

  // Beat buffers
  logic [159:0] beat_hold;
  logic         hold_clock;
  logic         beat_hold_full;
  logic [79:0]  assembly;
  logic         assembly_full;
  logic [9:0]   column_sample;
  logic [9:0]   beat_sample [16];
  logic [159:0] row_samples;

  logic          sram_ce;
  logic [7:0]    sram_address;
  logic [127:0]  sram_rdata;

  assign take = edge_req_valid & ~busy;
  assign edge_req_ready = ~busy;
  assign idle = ~busy;
  assign column = side[1];

  // Take a request
  always_ff @(posedge clk) begin
    if (take) begin
      ref_slot <= edge_req_ref;
      plane <= edge_req_plane;
      side <= edge_req_side;
      fixed <= edge_req_fixed;
      low <= edge_req_low;
      high <= edge_req_high;
    end
  end

  // Place the segment, keeping rows from columns, the references, luma from chroma, Cb from Cr and neighbours apart
  function automatic logic [3:0] segment_index(input logic [10:0] at);
    return {side[1], ref_slot[0], plane != 2'd0, at[4] ^ plane[1] ^ side[0]};
  endfunction

  function automatic logic [TAG_BITS-1:0] segment_key(input logic [10:0] at);
    return {ref_slot[3:1], plane, side[0], fixed, at[10:5]};
  endfunction

  // Look up one word a cycle. The next word is read before the check of
  // this one is known, and a miss in the check stage cancels that read and
  // winds the position back to the missing word.
  assign index = segment_index(position);
  assign key = segment_key(position);
  assign tag_hit = owned[index] & (tag[index] == key);
  assign hit = tag_hit & valid[{index, position[3:0]}];
  assign read_now = busy & ~filling & (to_read != 3'd0) & ~miss;

  // A column word whose rows cross the tile's top or bottom is read for this request only
  assign at_low = position == low[13:3];
  assign at_high = position == high[13:3];
  assign crossing = column & ((at_low & (low[2:0] != 3'd0)) | (at_high & (high[2:0] != 3'd7)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      edge_data_valid <= 1'b0;
    end else begin
      check_valid <= read_now;
      edge_data_valid <= read_now & hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      check_hit <= hit;
      check_tag_hit <= tag_hit;
      check_at_low <= at_low;
      check_crossing <= crossing;
      check_position <= position;
    end
  end

  assign check_index = segment_index(check_position);
  assign check_key = segment_key(check_position);
  assign give = check_valid & check_hit;
  assign miss = check_valid & ~check_hit;
  assign take_over = miss & ~check_tag_hit;

  // Return the word read in the previous cycle straight from the bank, so the lane's input register captures it
  assign edge_data = sram_rdata[79:0];

  // Walk the words of the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (give && remaining == 3'd1) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      position <= edge_req_start[13:3];
      to_read <= edge_req_words;
      remaining <= edge_req_words;
    end else begin
      if (miss) begin
        position <= check_position;
        to_read <= remaining;
      end else if (read_now) begin
        position <= position + 11'd1;
        to_read <= to_read - 3'd1;
      end
      if (give) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  // Take over a segment on a tag miss
  for (genvar slot = 0; slot < SEGMENTS; slot++) begin : g_tag
    logic                tag_clock;
    logic [TAG_BITS-1:0] tag_value;

    rfe_clock_gate u_gate (
      .clk(clk),
      .enable(take_over & (check_index == 4'(slot))),
      .scan_en(scan_en),
      .gclk(tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_value <= check_key;
    end

    assign tag[slot] = tag_value;
  end

  // Empty the store by dropping segment ownership; word valid bits count only in an owned segment
  always_ff @(posedge clk) begin
    if (!rst_n || ctl_clear) begin
      owned <= '0;
    end else if (take_over) begin
      owned[check_index] <= 1'b1;
    end
  end

  // Keep every written word except a crossing column word, which is dropped once it has been returned
  always_ff @(posedge clk) begin
    if (take_over) begin
      valid[{check_index, 4'd0} +: 16] <= 16'd0;
    end
    if (write_now) begin
      valid[{fill_index, write_word}] <= 1'b1;
    end
    if (give && check_crossing) begin
      valid[{check_index, check_position[3:0]}] <= 1'b0;
    end
  end

  // Words a column fill brings: the rest of the request within the segment
  assign fill_words = column ? ((5'(remaining) < 5'd16 - 5'(check_position[3:0])) ? 4'(remaining) : 4'(5'd16 - 5'(check_position[3:0]))) : 4'd4;

  // Start a fill on a miss and issue its reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (miss) begin
        filling <= 1'b1;
        read_valid <= 1'b1;
      end else if (write_now && write_last) begin
        filling <= 1'b0;
      end

      if (read_valid && read_ready && read_last) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      fill_index <= check_index;
      write_word <= column ? check_position[3:0] : {check_position[3:2], 2'd0};
      writes_left <= fill_words;
      read_position <= check_position;
      read_sample_row <= {check_position, check_at_low ? low[2:0] : 3'd0};
      read_words_left <= fill_words[2:0];
      beat_row <= {check_position, check_at_low ? low[2:0] : 3'd0};
    end else begin
      if (read_valid && read_ready) begin
        read_sample_row <= read_sample_row + 14'd1;
        if (read_sample_row[2:0] == 3'd7) begin
          read_words_left <= read_words_left - 3'd1;
        end
      end
      if (beat_valid && column) begin
        beat_row <= beat_row + 14'd1;
      end
      if (write_now) begin
        write_word <= write_word + 4'd1;
        writes_left <= writes_left - 4'd1;
      end
    end
  end

  // A row fill is one 2-beat read of a block row; a column fill reads one beat for each row inside the tile
  assign read_last = ~column | (read_sample_row == high) | ((read_sample_row[2:0] == 3'd7) & (read_words_left == 3'd1));
  assign read_ref = ref_slot;
  assign read_plane = plane;
  assign read_row = column ? read_sample_row[13:2] : fixed[13:2];
  assign read_col = column ? fixed[13:5] : read_position[10:2];
  assign read_offset = column ? {read_sample_row[1:0], fixed[4]} : {fixed[1:0], 1'b0};
  assign read_long = ~column;

  // Extract the 10-bit samples from the P010 containers
  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    assign beat_sample[sample] = beat_data[16*sample + 6 +: 10];
    assign row_samples[10*sample +: 10] = beat_sample[sample];
  end

  assign column_sample = beat_sample[fixed[3:0]];

  // Starts are word aligned, container bits 5:0 are noise and bank bits 127:80 are spare
  logic unused_bits;
  assign unused_bits = ^{edge_req_start[2:0], sram_rdata[127:80], beat_data[0 +: 6], beat_data[16 +: 6],
                         beat_data[32 +: 6], beat_data[48 +: 6], beat_data[64 +: 6], beat_data[80 +: 6],
                         beat_data[96 +: 6], beat_data[112 +: 6], beat_data[128 +: 6], beat_data[144 +: 6],
                         beat_data[160 +: 6], beat_data[176 +: 6], beat_data[192 +: 6], beat_data[208 +: 6],
                         beat_data[224 +: 6], beat_data[240 +: 6]};

  // Buffer the beats; a column word is full at its last row or the tile's bottom row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_hold_full <= 1'b0;
      assembly_full <= 1'b0;
    end else begin
      if (beat_valid && !column) begin
        beat_hold_full <= 1'b1;
      end else if (write_from_hold) begin
        beat_hold_full <= 1'b0;
      end

      if (beat_valid && column) begin
        assembly_full <= beat_row[2:0] == 3'd7 || beat_row == high;
      end else if (write_from_hold) begin
        assembly_full <= 1'b1;
      end else if (write_now) begin
        assembly_full <= 1'b0;
      end
    end
  end

  rfe_clock_gate u_hold_gate (
    .clk(clk),
    .enable(beat_valid & ~column),
    .scan_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    beat_hold <= row_samples;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && column) begin
      assembly[10*beat_row[2:0] +: 10] <= column_sample;
    end else if (write_from_hold) begin
      assembly <= beat_hold[159:80];
    end
  end

  // Write one word a cycle, the assembled word before a held beat
  assign write_now = filling & (assembly_full | beat_hold_full);
  assign write_from_hold = filling & ~assembly_full & beat_hold_full;
  assign write_data = write_from_hold ? beat_hold[79:0] : assembly;
  assign write_last = writes_left == 4'd1;

  // SRAM port: lookups, or fill writes while the lookup waits
  assign sram_ce = read_now | write_now;
  assign sram_address = filling ? {fill_index, write_word} : {index, position[3:0]};

  rfe_sram_256x128 u_bank (
    .clk(clk),
    .ce(sram_ce),
    .we(write_now),
    .addr(sram_address),
    .wdata({48'd0, write_data}),
    .rdata(sram_rdata)
  );

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Beats arrive only for the fill in flight, and the lookup waits for it
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && beat_valid) begin
      assert (filling);
    end
    if (reset_seen && rst_n && take) begin
      assert (edge_req_words != 3'd0 && edge_req_words <= 3'd4);
    end
    if (reset_seen && rst_n && check_valid) begin
      assert (!filling);
    end
  end

endmodule
