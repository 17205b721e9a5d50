// Lane request queue

module rfe_req_queue
  import rfe_lane_pkg::*;
#(
  parameter int  DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  request_t              push_entry,
  input  logic                  pop,
  output logic [INDEX_BITS:0]   tail,
  output logic [INDEX_BITS-1:0] head,
  output logic [COUNT_BITS-1:0] count,
  input  logic [INDEX_BITS-1:0] look_index,
  output request_t              look_entry,
  input  logic [INDEX_BITS-1:0] stream_index,
  output request_t              stream_entry
);

  request_t entries [DEPTH];

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (push) begin
        if (tail[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
          tail <= {~tail[INDEX_BITS], {INDEX_BITS{1'b0}}};
        end else begin
          tail <= tail + 1'b1;
        end
      end
      if (pop) begin
        if (head == INDEX_BITS'(DEPTH - 1)) begin
          head <= '0;
        end else begin
          head <= head + 1'b1;
        end
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // write one entry through its clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic     entry_clock;
    request_t stored;

    rfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign entries[entry] = stored;
  end

  // read the lookahead's and the row stream's entries
  assign look_entry = entries[look_index];
  assign stream_entry = entries[stream_index];

endmodule
