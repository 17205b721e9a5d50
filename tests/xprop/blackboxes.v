// Macro and cell outlines for elaboration

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in, input [27:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
