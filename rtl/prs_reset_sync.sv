// Reset synchronizer

module prs_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_early
);

  logic rst_q;

  // Synchronize the reset request
  // The first stages are a plain synchronizer so that the first flop feeds only the second. STAGES
  // must be 3 or more, or rst_early would come from the first stage.
  prs_sync #(
    .WIDTH  (1),
    .STAGES (STAGES - 1)
  ) u_sync (
    .clk (clk),
    .d   (~rst_n_in),
    .q   (rst_early)
  );

  // Delay by one stage
  always_ff @(posedge clk) begin
    rst_q <= rst_early;
  end

  assign rst = rst_q;

endmodule
