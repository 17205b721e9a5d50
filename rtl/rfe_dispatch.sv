// Request dispatcher

module rfe_dispatch #(
  parameter int LANE_QUEUE_DEPTH = rfe_lane_pkg::LANE_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         lanes_released,
  input  logic         enable,
  input  logic         hold,
  input  logic         bounds_claim,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,
  output logic         bounds_read,
  output logic [5:0]   bounds_entry,
  input  logic [27:0]  bounds_x,
  input  logic [27:0]  bounds_y,
  output logic [3:0]   disp_valid,
  output logic [1:0][151:0] disp_data,
  input  logic [3:0]   disp_credit,
  output logic         credits_full
);

  localparam int CREDIT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = CREDIT_BITS'(LANE_QUEUE_DEPTH);

  logic        accept;
  logic [1:0]  accept_lane;
  logic [3:0]  take;
  logic [3:0]  credit_ok;
  logic [3:0]  credit_home;
  logic [CREDIT_BITS-1:0] credit [4];
  logic [CREDIT_BITS-1:0] credit_returned [4];

  logic        request_valid;
  logic [95:0] request;
  logic        lookup_valid;
  logic [95:0] lookup_request;
  logic        request_clock;
  logic        lookup_clock;

  assign accept = req_valid & req_ready;
  assign accept_lane = req_data[79:78];

  // Count free queue entries per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign take[lane] = accept & (accept_lane == 2'(lane));
    assign credit_returned[lane] = credit[lane] + CREDIT_BITS'(disp_credit[lane]);

    // Keep one entry for whatever the next cycle accepts
    assign credit_ok[lane] = take[lane] ? (credit_returned[lane] >= CREDIT_BITS'(2))
                                        : (credit_returned[lane] >= CREDIT_BITS'(1));
    assign credit_home[lane] = credit[lane] == CREDIT_MAX;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit[lane] <= CREDIT_MAX;
      end else begin
        credit[lane] <= credit_returned[lane] - CREDIT_BITS'(take[lane]);
      end
    end
  end

  assign credits_full = &credit_home;

  // Ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= lanes_released & enable & ~hold & ~bounds_claim & (&credit_ok);
    end
  end

  // Capture the request
  // The gate opens on req_ready alone, a register, so that req_valid's input budget does not reach the gate's
  // enable (top-15 sign-off: -96.4 ps at SS from req_valid to this gate). The register then also loads while no
  // request is offered; request_valid still records accept, and nothing reads request without it.
  rfe_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_ready),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  // The lane reads neither the tile entry nor tile_col above bit 1, so
  // those bits stop at the stage that last uses them and go on as zeros
  localparam logic [95:0] TILE_COLUMN_HIGH = 96'hF << 80;
  localparam logic [95:0] TILE_ENTRY = 96'h3F << 72;

  always_ff @(posedge request_clock) begin
    request <= req_data & ~TILE_COLUMN_HIGH;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  // Read the bounds of the tile entry
  assign bounds_read = request_valid;
  assign bounds_entry = request[77:72];

  rfe_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(request_valid),
    .scan_en(scan_en),
    .gclk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_request <= request & ~TILE_ENTRY;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  // Dispatch to the lane of the tile column, with one copy of the data for each pair of lanes
  // Lanes 0 and 1 read copy 0, lanes 2 and 3 copy 1. A single copy beside the bounds table reached lane 3's pins
  // at the die's south end at -111.2 ps at SS in top-17's sign-off run; each copy loads only for its own lanes.
  // The copies load through enables, not a clock gate: the placer spreads a copy along the west column toward its
  // lanes, and a gate's subtree over that length clocked its registers up to 170 ps late at FF on top-18's routed
  // layout, against the dispatcher's registers that feed them.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (lookup_valid && lookup_request[79] == 1'(pair)) begin
        disp_data[pair] <= {bounds_y, bounds_x, lookup_request};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disp_valid <= 4'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        disp_valid[lane] <= lookup_valid & (lookup_request[79:78] == 2'(lane));
      end
    end
  end

endmodule
