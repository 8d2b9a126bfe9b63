// Reset synchronizer: asynchronous assertion, release after two clk edges

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Apart from the TAP domain's flops (handshake_src included), these two are
  // the design's only asynchronous-reset flops. They map to
  // DFFASRHQNx1_ASAP7_75t_R, which has no scan twin.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test bypass, so scan controls the reset directly
  assign rst_n = test_mode ? arst_n : stage2_q;

endmodule
