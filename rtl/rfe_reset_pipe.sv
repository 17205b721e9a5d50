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
  // Kept, so that flat synthesis does not merge the lanes' equal pipelines into one: on top-19 one such register
  // drove all four lanes' rst_n pins, and lane 0's missed setup by 172.6 ps at SS after routing.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
