// Cache line index

module rfe_line_index (
  input  logic [3:0]  ref_slot,
  input  logic [1:0]  plane,
  input  logic [8:0]  column,
  input  logic [11:0] row,
  output logic [5:0]  slot
);

  // pick the page by plane and reference, then the line within it
  assign slot = {plane[0] ^ plane[1], ref_slot[0], row[2] ^ plane[1] ^ ref_slot[2], row[1] ^ ref_slot[1], row[0] ^ ref_slot[3], column[0]};

endmodule
