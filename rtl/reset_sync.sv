// Reset synchronizer that asserts with rst_in_n at once and releases on the second clk edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Both flops are plain behavioural flops with an asynchronous clear, which
  // synthesis maps to DFFASRHQNx1. The kit cell is not instantiated because
  // its simulation model releases one edge early in Verilator.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2;

endmodule
