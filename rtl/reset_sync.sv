// Reset synchronizer: asserts with rst_in_n at once and releases on the second clk edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The first flop is held set (QN low) and the second held clear (QN high)
  // during reset, so the release travels through both without an inverter
  // between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = ~stage2_qn;

endmodule
