module are_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // non-scan flops without reset
  // the raw reset enters the first stage as data, so assertion and release
  // are both synchronized
  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
  end

  // scan controls the reset in test mode
  assign reset = test_mode ? !reset_n : !stage2_n;

endmodule
