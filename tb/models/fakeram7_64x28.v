// Behavioural model of the 64x28 SRAM macro

module fakeram7_64x28 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 28;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   integer j;

   // read before write, unknown output after an idle cycle
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
