// Synchronous reset pipeline

module rfe_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // assert at the next edge and release after STAGES edges
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
