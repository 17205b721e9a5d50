// Row output register and skid buffer

module rfe_row_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue,
  output logic         space,
  input  logic         merged_valid,
  input  logic [239:0] merged_data,
  input  logic [11:0]  merged_tag,
  input  logic         merged_last,
  input  logic         row_ready,
  output logic         row_valid,
  output logic [239:0] row_data,
  output logic [11:0]  row_tag,
  output logic         row_last,
  output logic         empty
);

  // rows from a bank read to the port
  localparam int SKID_DEPTH = 4;
  localparam int CAPACITY = SKID_DEPTH + 1;

  // copies of the one-hot read pointer, one for each group of 60 bits
  localparam int READ_COPIES = 4;

  logic [2:0]                             occupancy;
  logic                                   transfer;
  logic                                   output_free;
  logic                                   skid_empty;
  logic [1:0]                             skid_write;
  logic [1:0]                             skid_read;
  logic [READ_COPIES-1:0][SKID_DEPTH-1:0] skid_select;
  logic [239:0]                           skid_head;
  logic [2:0]                             skid_count;
  logic                                   skid_push;
  logic                                   skid_pop;
  logic                                   output_load;
  logic                                   output_clock;
  logic [SKID_DEPTH-1:0][239:0]           skid_data;
  logic [SKID_DEPTH-1:0][11:0]            skid_tag;
  logic [SKID_DEPTH-1:0]                  skid_last;

  // count rows between the bank read and the port
  assign transfer = row_valid && row_ready;

  // The row stream sees only this registered count, so row_ready reaches
  // nothing but the count and the output register's load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      space <= 1'b0;
    end else begin
      occupancy <= occupancy + 3'(issue) - 3'(transfer);
      space <= occupancy + 3'(issue) - 3'(transfer) < 3'(CAPACITY);
    end
  end

  // fill the output register from the skid buffer first
  assign output_free = !row_valid || row_ready;
  assign skid_empty = skid_count == 3'd0;
  assign skid_pop = output_free && !skid_empty;
  assign skid_push = merged_valid && !(output_free && skid_empty);
  assign output_load = output_free && (merged_valid || !skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_tag <= 12'd0;
      row_last <= 1'b0;
    end else if (output_free) begin
      row_valid <= merged_valid || !skid_empty;
      row_tag <= skid_empty ? merged_tag : skid_tag[skid_read];
      row_last <= skid_empty ? merged_last : skid_last[skid_read];
    end
  end

  rfe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    row_data <= skid_empty ? merged_data : skid_head;
  end

  // Read the skid buffer through one-hot copies of the read pointer, each
  // driving a quarter of the row, to keep the pointer's load small.
  always_comb begin
    for (int bit_index = 0; bit_index < 240; bit_index++) begin
      skid_head[bit_index] = 1'b0;
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        skid_head[bit_index] = skid_head[bit_index] | (skid_data[entry][bit_index] & skid_select[bit_index * READ_COPIES / 240][entry]);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_select <= {READ_COPIES{SKID_DEPTH'(1)}};
    end else if (skid_pop) begin
      skid_select <= {READ_COPIES{SKID_DEPTH'(1) << (skid_read + 2'd1)}};
    end
  end

  // keep rows that arrive while the port is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (skid_push && skid_write == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [239:0] stored_data;
    logic [11:0]  stored_tag;
    logic         stored_last;

    always_ff @(posedge entry_clock) begin
      stored_data <= merged_data;
      stored_tag <= merged_tag;
      stored_last <= merged_last;
    end

    assign skid_data[entry] = stored_data;
    assign skid_tag[entry] = stored_tag;
    assign skid_last[entry] = stored_last;
  end

  assign empty = occupancy == 3'd0;

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the occupancy bound that sizes the skid buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) occupancy <= 3'(CAPACITY) && skid_count <= 3'(SKID_DEPTH));

endmodule
