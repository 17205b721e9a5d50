// Four-state reset test

`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD = 0.909;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [95:0]  req_data = '0;
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   row_ready = 4'hf;
  logic         lite_awvalid = 1'b0;
  logic [11:0]  lite_awaddr = '0;
  logic         lite_wvalid = 1'b0;
  logic [31:0]  lite_wdata = '0;
  logic [3:0]   lite_wstrb = 4'hf;
  logic         lite_bready = 1'b1;
  logic         lite_arvalid = 1'b0;
  logic [11:0]  lite_araddr = '0;
  logic         lite_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  wire          req_ready;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [3:0]    axi_arid;
  wire          axi_rready;
  wire [3:0]    row_valid;
  wire [959:0]  row_data;
  wire [47:0]   row_tag;
  wire [3:0]    row_last;
  wire          lite_awready;
  wire          lite_wready;
  wire          lite_bvalid;
  wire [1:0]    lite_bresp;
  wire          lite_arready;
  wire          lite_rvalid;
  wire [31:0]   lite_rdata;
  wire [1:0]    lite_rresp;
  wire [19:0]   scan_out;

  integer cycle = 0;
  integer errors = 0;
  integer checks = 0;

  rfe_top dut (.*);

  // Clocks: lite_clk rises on every second clk rising edge
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD) lite_clk = ~lite_clk;

  integer rows = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Count the rows returned
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (row_valid[lane] === 1'b1 && row_ready[lane]) begin
        rows = rows + 1;
      end
    end
  end

  // Check the control outputs once both resets have acted
  task automatic check_outputs(input string when);
    logic [17:0] control;
    // row_last is payload, qualified by row_valid
    control = {req_ready, axi_arvalid, axi_rready, row_valid, row_last | ~row_valid,
               lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid};
    checks = checks + 1;
    if ($isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("xprop: unknown control output %s at cycle %0d: req_ready=%b axi_arvalid=%b axi_rready=%b row_valid=%b row_last=%b lite_awready=%b lite_wready=%b lite_bvalid=%b lite_arready=%b lite_rvalid=%b",
                 when, cycle, req_ready, axi_arvalid, axi_rready, row_valid, row_last,
                 lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid);
      end
    end
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge lite_clk);
    lite_awvalid <= 1'b1;
    lite_awaddr <= address;
    lite_wvalid <= 1'b1;
    lite_wdata <= data;
    do @(posedge lite_clk); while (!(lite_awready && lite_wready));
    lite_awvalid <= 1'b0;
    lite_wvalid <= 1'b0;
    do @(posedge lite_clk); while (!lite_bvalid);
  endtask

  // Answer every read after 20 cycles with known data
  logic [3:0]  pending_id [$];
  logic [7:0]  pending_len [$];
  integer      pending_due [$];

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      pending_id.push_back(axi_arid);
      pending_len.push_back(axi_arlen);
      pending_due.push_back(cycle + 20);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (pending_id.size() != 0 && pending_due[0] <= cycle) begin
        for (int beat = 0; beat <= pending_len[0]; beat++) begin
          axi_rvalid <= 1'b1;
          axi_rid <= pending_id[0];
          axi_rdata <= {16{beat[3:0], 12'h5c0}};
          axi_rlast <= (beat == pending_len[0]);
          @(posedge clk);
        end
        axi_rvalid <= 1'b0;
        void'(pending_id.pop_front());
        void'(pending_len.pop_front());
        void'(pending_due.pop_front());
      end
    end
  end

  initial begin
    // hold both resets for their minimum lengths, or never assert them to see the check fail
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      lite_rst_n = 1'b1;
    end
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $display("xprop: resets released at cycle %0d", cycle);

    // check every cycle from the first after reset
    fork
      forever begin
        @(negedge clk);
        check_outputs("after reset");
      end
    join_none

    // enable the engine and send requests that miss
    repeat (8) @(posedge clk);
    lite_write(12'h010, 32'd512);
    lite_write(12'h014, 32'd256);
    lite_write(12'h800, {2'b0, 14'd255, 2'b0, 14'd0});
    lite_write(12'h804, {2'b0, 14'd255, 2'b0, 14'd0});
    lite_write(12'h000, 32'h1);
    $display("xprop: engine enabled at cycle %0d", cycle);
    repeat (4) begin
      @(posedge clk);
      req_valid <= 1'b1;
      req_data <= {12'h123, 6'd1, 6'd0, 4'd0, 2'd0, 2'd3, 2'd2, 2'd2, 16'sd3, 16'sd5, 14'd40, 14'd64};
      do @(posedge clk); while (!req_ready);
      req_valid <= 1'b0;
    end
    repeat (200) @(posedge clk);

    $display("xprop: %0d cycles checked, %0d with an unknown control output, %0d rows returned", checks, errors, rows);
    // four requests of 15 rows each
    checks = checks + 1;
    if (rows != 60) begin
      errors = errors + 1;
      $display("xprop: expected 60 rows");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
