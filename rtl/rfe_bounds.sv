// Tile bounds table

module rfe_bounds (
  input  logic        clk,
  input  logic        reg_rst_n,
  input  logic        read_valid,
  input  logic [5:0]  read_entry,
  output logic [27:0] read_x,
  output logic [27:0] read_y,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_y,
  input  logic [5:0]  access_entry,
  input  logic [27:0] access_wdata,
  output logic        access_claim,
  output logic        access_done,
  output logic [27:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    GAP,
    TAKE,
    READ,
    DONE
  } access_state_t;

  access_state_t state;
  logic          take_x;
  logic          take_y;
  logic          x_ce;
  logic          y_ce;
  logic [5:0]    address;
  logic          held_write;
  logic          held_y;
  logic [5:0]    held_entry;

  // Step a register access through the gap that req_ready leaves
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= access_valid ? CLAIM : IDLE;
        CLAIM:   state <= GAP;
        GAP:     state <= TAKE;
        TAKE:    state <= READ;
        READ:    state <= DONE;
        default: state <= IDLE;
      endcase
    end
  end

  assign access_claim = state == CLAIM;
  assign access_done = state == DONE;

  // Hold the access beside the SRAMs from the claim on
  // The register block stands by the AXI4-Lite ports at the die's south end and the table by the dispatcher at its
  // north end; its word address reached the SRAMs' address pins directly at -39.4 ps at SS in top-17's sign-off
  // run. The register block keeps the access steady until it sees access_done, so the copy taken in CLAIM is the
  // access that TAKE serves.
  // The write data is not copied: it goes only to the SRAMs' data pins, whose one capture is at TAKE's closing edge,
  // and the register block's W register holds it from before the access until its acknowledge, so the constraints
  // give that path two cycles (an assertion below checks it steady from CLAIM to TAKE). Its 28-flop copy had put the
  // top's clk scan chains at 1,606 to 1,608 flops with the read-back register beside the SRAMs (top-28), over the
  // specification's 1,600 a chain.
  always_ff @(posedge clk) begin
    if (state == CLAIM) begin
      held_write <= access_write;
      held_y <= access_y;
      held_entry <= access_entry;
    end
  end

  // Share the SRAM port
  assign take_x = (state == TAKE) & ~held_y;
  assign take_y = (state == TAKE) & held_y;
  assign x_ce = read_valid | take_x;
  assign y_ce = read_valid | take_y;
  assign address = (state == TAKE) ? held_entry : read_entry;

  rfe_sram_64x28 u_x_table (
    .clk(clk),
    .ce(x_ce),
    .we(take_x & held_write),
    .addr(address),
    .wdata(access_wdata),
    .rdata(read_x)
  );

  rfe_sram_64x28 u_y_table (
    .clk(clk),
    .ce(y_ce),
    .we(take_y & held_write),
    .addr(address),
    .wdata(access_wdata),
    .rdata(read_y)
  );

  // The read-back is taken from the SRAM output beside the table, and the register block captures it while the access is done
  // Taken from the SRAM output directly, the y table's read data crossed the die into the register block's read-back
  // at -28.1 ps at SS in top-27's sign-off run. The SRAM output holds the access's word in READ, the cycle after TAKE,
  // whatever the dispatcher reads in it, since a read there changes the output only after READ's closing edge.
  always_ff @(posedge clk) begin
    if (state == READ) begin
      access_rdata <= held_y ? read_y : read_x;
    end
  end

  // Assertions wait for the first reset, because random-start runs begin
  // with arbitrary state. The flag is read by assertions only, so synthesis
  // removes it with them.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The write data's two-cycle path: the word that the SRAMs take in TAKE is the one offered in CLAIM
  logic [27:0] wdata_in_claim;

  always_ff @(posedge clk) begin
    if (state == CLAIM) begin
      wdata_in_claim <= access_wdata;
    end
    if (reset_seen && reg_rst_n && (state == GAP || state == TAKE) && held_write) begin
      assert (access_wdata == wdata_in_claim);
    end
  end

  // The held req_ready leaves the dispatcher's read stage empty here
  always_ff @(posedge clk) begin
    if (reset_seen && reg_rst_n && state == TAKE) begin
      assert (!read_valid);
    end
  end

endmodule
