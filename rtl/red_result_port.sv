module red_result_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [15:0] res_number,
  input  logic [7:0]  res_status,
  input  logic        res_flag,
  input  logic [1:0]  res_flag_n,
  input  logic [4:0]  res_bin,
  input  logic [43:0] res_energy,
  input  logic [31:0] res_efp,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last
);

  logic        valid_q;
  logic        last_q;
  logic [1:0]  word_q;
  logic [31:0] data_q;
  logic [95:0] rest_q;
  logic        load;
  logic        advance;

  assign load = res_valid & ~valid_q;
  assign advance = valid_q & result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      word_q <= '0;
    end else if (load) begin
      valid_q <= 1'b1;
      last_q <= 1'b0;
      word_q <= '0;
    end else if (advance) begin
      valid_q <= ~last_q;
      last_q <= word_q == 2'd2;
      word_q <= word_q + 2'd1;
    end
  end

  // words leave from the bottom of a shift register
  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= {res_number, res_status, res_flag, res_flag_n, res_bin};
      rest_q <= {res_efp, res_energy[31:0], 20'd0, res_energy[43:32]};
    end else if (advance) begin
      data_q <= rest_q[31:0];
      rest_q[63:0] <= rest_q[95:32];
    end
  end

  assign res_ready = ~valid_q;
  assign result_valid = valid_q;
  assign result_data = data_q;
  assign result_last = last_q;

endmodule
