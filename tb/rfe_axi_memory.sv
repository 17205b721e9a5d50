// AXI4 read memory model

`timescale 1ns / 1ps

module rfe_axi_memory
  import rfe_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  int latency,
  input  int max_outstanding,
  input  int ar_stall_permille,
  input  int r_stall_permille,
  input  int error_permille,
  input  int generation,
  input  bit interleave,

  input  logic arvalid,
  output logic arready,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic [3:0] arid,
  output logic rvalid,
  input  logic rready,
  output logic [255:0] rdata,
  output logic [3:0] rid,
  output logic [1:0] rresp,
  output logic rlast,

  output int outstanding,
  output longint beats,
  output longint error_beats
);

  typedef struct {
    logic [39:0] address;
    int length;
    int id;
    longint due;
    int beat;
  } read_t;

  read_t reads [$];
  longint cycle = 0;
  int serving = -1;
  logic arready_q;
  logic rvalid_q;

  // Hold both handshakes off while the port is in reset
  assign arready = arready_q && rst_n;
  assign rvalid = rvalid_q && rst_n;

  initial begin
    arready_q = 0;
    rvalid_q = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    outstanding = 0;
    beats = 0;
    error_beats = 0;
  end

  function automatic bit chance(int permille);
    return permille > 0 && ($urandom % 1000) < permille;
  endfunction

  // Choose the read whose beat goes next; -1 if none is due
  function automatic int next_read();
    int oldest [16];
    int count = 0;
    int choice [16];
    if (!interleave && serving >= 0)
      return serving;
    for (int id = 0; id < 16; id++)
      oldest[id] = -1;
    for (int i = 0; i < reads.size(); i++)
      if (oldest[reads[i].id] < 0)
        oldest[reads[i].id] = i;
    if (!interleave) begin
      int first = -1;
      for (int id = 0; id < 16; id++)
        if (oldest[id] >= 0 && reads[oldest[id]].due <= cycle && (first < 0 || oldest[id] < first))
          first = oldest[id];
      return first;
    end
    for (int id = 0; id < 16; id++)
      if (oldest[id] >= 0 && reads[oldest[id]].due <= cycle) begin
        choice[count] = oldest[id];
        count++;
      end
    if (count == 0)
      return -1;
    return choice[$urandom % count];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
      serving = -1;
      arready_q <= 0;
      rvalid_q <= 0;
      outstanding <= 0;
    end else begin
      // Take a new read
      if (arvalid && arready)
        reads.push_back('{address: araddr, length: int'(arlen) + 1, id: int'(arid),
                          due: cycle + latency + (interleave ? $urandom % (latency / 2 + 1) : 0), beat: 0});

      // Retire the beat just taken
      if (rvalid && rready) begin
        beats <= beats + 1;
        reads[serving].beat++;
        if (reads[serving].beat == reads[serving].length) begin
          reads.delete(serving);
          serving = -1;
        end
      end

      // Offer the next beat
      if (!(rvalid && !rready)) begin
        int index;
        index = chance(r_stall_permille) ? -1 : next_read();
        if (index < 0) begin
          rvalid_q <= 0;
        end else begin
          logic [39:0] address;
          logic [255:0] data;
          bit error;
          address = reads[index].address + 40'(32 * reads[index].beat);
          error = chance(error_permille);
          for (int i = 0; i < 16; i++)
            data[16*i +: 16] = picture_container(address + 40'(2 * i), generation);
          serving = index;
          rvalid_q <= 1;
          rdata <= data;
          rid <= 4'(reads[index].id);
          rresp <= error ? 2'b10 : 2'b00;
          rlast <= reads[index].beat == reads[index].length - 1;
          if (error)
            error_beats <= error_beats + 1;
        end
      end

      outstanding <= reads.size();
      arready_q <= reads.size() < max_outstanding && !chance(ar_stall_permille);
    end
  end

endmodule
