module red_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // test_mode holds both stages in reset, so leaving test mode releases through them
  assign clear_n = rst_in_n & ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
