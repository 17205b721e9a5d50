// Edge word hold registers

module rfe_edge_hold (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              buffer,
  input  logic [1:0]        first_word,
  input  logic [2:0]        word_count,
  input  logic              edge_data_valid,
  input  logic [79:0]       edge_data,
  output logic [1:0][319:0] hold_data,
  output logic              full,
  output logic              waiting
);

  logic [2:0]      remaining;
  logic [1:0][3:0] next_word;

  // count the words of the outstanding request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
    end else if (start) begin
      remaining <= word_count;
    end else if (edge_data_valid && waiting) begin
      remaining <= remaining - 3'd1;
    end
  end

  // Keep the register and word that the next edge word goes to as a
  // one-hot register, so that edge_data_valid meets a single gate on its
  // way from the port to the clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (start) begin
      next_word <= '0;
      next_word[buffer] <= 4'b0001 << first_word;
    end else if (edge_data_valid && waiting) begin
      for (int register = 0; register < 2; register++) begin
        next_word[register] <= remaining == 3'd1 ? 4'b0000 : {next_word[register][2:0], next_word[register][3]};
      end
    end
  end

  // store each word in its request's register at its position along the edge modulo 32 samples
  for (genvar register = 0; register < 2; register++) begin : g_register
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic word_clock;

      rfe_clock_gate u_gate (
        .clk     (clk),
        .enable  (edge_data_valid && next_word[register][word]),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      logic [79:0] stored;

      always_ff @(posedge word_clock) begin
        stored <= edge_data;
      end

      assign hold_data[register][80 * word +: 80] = stored;
    end
  end

  assign full = remaining == 3'd0;
  assign waiting = remaining != 3'd0;

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that words come only for the outstanding request
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !edge_data_valid || waiting);

endmodule
