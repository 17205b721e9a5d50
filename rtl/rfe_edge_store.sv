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
  output logic         spare_wanted,
  input  logic [79:0]  spare_data,

  output logic         idle
);

  // A segment holds 16 consecutive words of one edge from a multiple of 8,
  // and a word sits at its position modulo 16, so a luma tile edge of 128
  // samples fits even when the tile is aligned to 64 only. A pan needs one
  // row and one column edge for each of two references and three planes,
  // which the 12 segments give. A top and a bottom row at one coordinate
  // hold the same samples, as do a left and a right column, so the side is
  // not kept.
  localparam int SLOTS = 6;
  localparam int TAG_BITS = 25;

  // Request being served
  logic        busy;
  logic        take;
  logic [3:0]  ref_slot;
  logic [1:0]  plane;
  logic        column;
  logic [2:0]  slot;
  logic [13:0] fixed;
  logic [13:0] low;
  logic [13:0] high;

  // Lookup stage: tag, owner and valid bit of the word at position
  logic [10:0]                         position;
  logic [2:0]                          to_read;
  logic [2:0]                          remaining;
  logic [TAG_BITS-1:0]                 tag [2][SLOTS];
  logic [1:0][SLOTS-1:0]               owned;
  logic [SLOTS-1:0][3:0]               row_valid;
  logic [SLOTS-1:0][15:0]              column_valid;
  logic [TAG_BITS-1:0]                 selected;
  logic                                edge_hit;
  logic                                lower;
  logic                                upper;
  logic [6:0]                          position_below;
  logic                                word_valid;
  logic                                tag_hit;
  logic                                hit;
  logic                                at_low;
  logic                                at_high;
  logic                                crossing;
  logic                                read_now;

  // Check stage: the word read in the previous cycle
  logic                check_valid;
  logic                check_hit;
  logic                check_tag_hit;
  logic                check_upper;
  logic                check_at_low;
  logic                check_crossing;
  logic [10:0]         check_position;
  logic [TAG_BITS-1:0] check_key;
  logic                give;
  logic                miss;
  logic                take_over;
  logic [4:0]          segment_words;
  logic [2:0]          fill_words;

  // Fill in flight
  logic        filling;
  logic [3:0]  write_word;
  logic [2:0]  writes_left;
  logic [13:0] read_sample_row;
  logic [2:0]  read_words_left;
  logic        read_last;
  logic [5:0]  beat_row;
  logic        second_beat;
  logic        write_now;
  logic        write_last;
  logic        write_direct;
  logic        write_from_assembly;
  logic        write_from_spare;
  logic [3:0]  write_offset;
  logic [79:0] write_data;

  // Beat buffers
  logic [79:0]  assembly;
  logic         assembly_full;
  logic         assembly_second;
  logic         spare_full;
  logic         column_done;
  logic [9:0]   column_sample;
  logic [9:0]   beat_sample [16];
  logic [159:0] row_samples;

  logic          sram_ce;
  logic [7:0]    sram_address;
  logic [127:0]  sram_rdata;

  assign take = edge_req_valid & ~busy;
  assign edge_req_ready = ~busy;
  assign idle = ~busy;

  // Take a request and choose its segment
  always_ff @(posedge clk) begin
    if (take) begin
      ref_slot <= edge_req_ref;
      plane <= edge_req_plane;
      column <= edge_req_side[1];
      slot <= (edge_req_ref[0] ? 3'd3 : 3'd0) + 3'(edge_req_plane);
      fixed <= edge_req_fixed;
      low <= edge_req_low;
      high <= edge_req_high;
    end
  end

  // Look up one word a cycle. The next word is read before the check of
  // this one is known, and a miss in the check stage cancels that read and
  // winds the position back to the missing word.
  assign selected = tag[column][slot];
  assign edge_hit = owned[column][slot] & (selected[TAG_BITS-1:8] == {ref_slot[3:1], fixed});

  // The word is in the segment's first 8 words or in the 8 after them
  assign position_below = position[10:4] - 7'd1;
  assign lower = (position[3] == selected[0]) & (position[10:4] == selected[7:1]);
  assign upper = (position[3] != selected[0]) & ((position[3] ? position[10:4] : position_below) == selected[7:1]);
  assign tag_hit = edge_hit & (lower | upper);
  assign word_valid = column ? column_valid[slot][position[3:0]] : row_valid[slot][position[3:2]];
  assign hit = tag_hit & word_valid;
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
      check_upper <= upper;
      check_at_low <= at_low;
      check_crossing <= crossing;
      check_position <= position;
    end
  end

  assign check_key = {ref_slot[3:1], fixed, check_position[10:3]};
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
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar index = 0; index < SLOTS; index++) begin : g_tag
      logic                tag_clock;
      logic [TAG_BITS-1:0] tag_value;

      rfe_clock_gate u_gate (
        .clk(clk),
        .enable(take_over & (column == 1'(side)) & (slot == 3'(index))),
        .scan_en(scan_en),
        .gclk(tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        tag_value <= check_key;
      end

      assign tag[side][index] = tag_value;
    end
  end

  // Empty the store by dropping segment ownership; word valid bits count only in an owned segment
  always_ff @(posedge clk) begin
    if (!rst_n || ctl_clear) begin
      owned <= '0;
    end else if (take_over) begin
      owned[column][slot] <= 1'b1;
    end
  end

  // Keep row words by block row piece and column words one by one. A
  // crossing column word is dropped once it has been returned.
  always_ff @(posedge clk) begin
    if (take_over && !column) begin
      row_valid[slot] <= 4'd0;
    end
    if (write_now && write_last && !column) begin
      row_valid[slot][check_position[3:2]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_over && column) begin
      column_valid[slot] <= 16'd0;
    end
    if (write_now && column) begin
      column_valid[slot][write_word] <= 1'b1;
    end
    if (give && check_crossing) begin
      column_valid[slot][check_position[3:0]] <= 1'b0;
    end
  end

  // Words a column fill brings: the rest of the request within the segment,
  // which a take-over starts at the missing word's group of 8
  assign segment_words = {~(check_tag_hit & check_upper), check_tag_hit & check_upper, 3'd0} - 5'(check_position[2:0]);
  assign fill_words = column ? ((5'(remaining) < segment_words) ? remaining : 3'(segment_words)) : 3'd4;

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
      write_word <= check_position[3:0];
      writes_left <= fill_words;
      read_sample_row <= {check_position, check_at_low ? low[2:0] : 3'd0};
      read_words_left <= fill_words;
      beat_row <= {check_position[2:0], check_at_low ? low[2:0] : 3'd0};
      second_beat <= 1'b0;
    end else begin
      if (read_valid && read_ready) begin
        read_sample_row <= read_sample_row + 14'd1;
        if (read_sample_row[2:0] == 3'd7) begin
          read_words_left <= read_words_left - 3'd1;
        end
      end
      if (beat_valid && column) begin
        beat_row <= beat_row + 6'd1;
      end
      if (beat_valid && !column) begin
        second_beat <= 1'b1;
      end
      if (write_now) begin
        write_word <= write_word + 4'd1;
        writes_left <= writes_left - 3'd1;
      end
    end
  end

  // A row fill is one 2-beat read of a block row; a column fill reads one beat for each row inside the tile
  assign read_last = ~column | (read_sample_row == high) | ((read_sample_row[2:0] == 3'd7) & (read_words_left == 3'd1));
  assign read_ref = ref_slot;
  assign read_plane = plane;
  assign read_row = column ? read_sample_row[13:2] : fixed[13:2];
  assign read_col = column ? fixed[13:5] : check_position[10:2];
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
  assign unused_bits = ^{edge_req_start[2:0], edge_req_side[0], sram_rdata[127:80], beat_data[0 +: 6], beat_data[16 +: 6],
                         beat_data[32 +: 6], beat_data[48 +: 6], beat_data[64 +: 6], beat_data[80 +: 6],
                         beat_data[96 +: 6], beat_data[112 +: 6], beat_data[128 +: 6], beat_data[144 +: 6],
                         beat_data[160 +: 6], beat_data[176 +: 6], beat_data[192 +: 6], beat_data[208 +: 6],
                         beat_data[224 +: 6], beat_data[240 +: 6]};

  // Write the low half of a row beat at once and keep its high half in the
  // assembly register. Only a second beat that follows the first in the
  // next cycle finds the assembly register full, and its high half goes to
  // the spare register of the read master, which the four stores share: two
  // such pairs of beats are at least two cycles apart, and a store writes the
  // spare's word within two cycles. A column word is assembled sample by
  // sample and is full at its last row or at the last beat of the fill, which
  // ends at the tile's bottom row.
  assign column_done = (beat_row[2:0] == 3'd7) | (~read_valid & (beat_row + 6'd1 == read_sample_row[5:0]));
  assign spare_wanted = ~column & second_beat & assembly_full;
  assign write_direct = beat_valid & ~column;
  assign write_from_assembly = ~write_direct & assembly_full;
  assign write_from_spare = ~write_direct & ~assembly_full & spare_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (beat_valid && !spare_wanted) begin
        assembly_full <= ~column | column_done;
      end else if (write_from_assembly) begin
        assembly_full <= 1'b0;
      end

      if (beat_valid && spare_wanted) begin
        spare_full <= 1'b1;
      end else if (write_from_spare) begin
        spare_full <= 1'b0;
      end
    end
  end

  // Write a column sample through a decoded slot rather than a variable part-select: Yosys writes the
  // latter as a part-select at a negative offset, which Verilator evaluates wrongly in the sign-off's mutant runs.
  always_ff @(posedge clk) begin
    if (beat_valid && column) begin
      for (int row = 0; row < 8; row++) begin
        if (beat_row[2:0] == 3'(row)) begin
          assembly[10*row +: 10] <= column_sample;
        end
      end
    end else if (beat_valid && !spare_wanted) begin
      assembly <= row_samples[159:80];
      assembly_second <= second_beat;
    end
  end

  // Write one word a cycle, a beat's low half first
  assign write_now = filling & (write_direct | assembly_full | spare_full);
  assign write_data = write_direct ? row_samples[79:0] : (write_from_spare ? spare_data : assembly);
  assign write_offset = column ? write_word
                               : {check_position[3:2], write_direct ? second_beat : write_from_spare | assembly_second, ~write_direct};
  assign write_last = writes_left == 3'd1;

  // SRAM port: lookups, or fill writes while the lookup waits
  assign sram_ce = read_now | write_now;
  assign sram_address = {column, slot, filling ? write_offset : position[3:0]};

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

  // Count the cycles for which the spare holds this store's word
  bit [1:0] spare_age = 2'd0;

  always_ff @(posedge clk) begin
    spare_age <= spare_full ? spare_age + 2'd1 : 2'd0;
  end

  // Beats arrive only for the fill in flight, and the lookup waits for it
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && beat_valid) begin
      assert (filling);
    end
    if (reset_seen && rst_n && take) begin
      assert (edge_req_words != 3'd0 && edge_req_words <= 3'd4);
      assert (edge_req_plane != 2'd3);
    end
    if (reset_seen && rst_n && check_valid) begin
      assert (!filling);
    end
    if (reset_seen && rst_n && spare_full) begin
      assert (spare_age < 2'd2);
    end
  end

endmodule
