// Control clock

module prs_ctl_clock (
  input  logic clk,
  input  logic ctl_clk_en,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_tick
);

  logic clock_enable_q;
  logic alternation_checked;

  // Gate the core clock
  prs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // Mark the cycle before a control edge
  always_ff @(posedge clk) begin
    clock_enable_q <= ctl_clk_en;
  end

  assign ctl_tick = ~clock_enable_q;

  // Arm the check after one high-low pair
  // This flop has no reset and feeds only the assertion. It starts at 0, so that a random start
  // cannot arm it, and the check waits for the first clean falling step of ctl_clk_en.
  initial begin
    alternation_checked = 1'b0;
  end

  always_ff @(posedge clk) begin
    alternation_checked <= alternation_checked | (clock_enable_q & ~ctl_clk_en);
  end

  // Check that ctl_clk_en alternates
  ctl_clk_en_alternates: assert property (
    @(posedge clk) disable iff (scan_en)
    alternation_checked |-> (ctl_clk_en != clock_enable_q)
  ) else $error("ctl_clk_en did not alternate");

endmodule
