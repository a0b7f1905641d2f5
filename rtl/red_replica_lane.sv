module red_replica_lane
  import red_pkg::*;
(
  input  logic        clk,
  input  logic        term_valid,
  input  logic        term_first,
  input  logic        term_odd,
  input  logic [31:0] tap,
  input  logic        polarity,
  input  logic        mask,
  input  logic [31:0] samples,

  input  logic        capture,
  input  logic        shift,
  input  logic [19:0] hold_in,
  output logic [19:0] hold
);

  logic signed [REPLICA_BITS-1:0] acc_i_q;
  logic signed [REPLICA_BITS-1:0] acc_q_q;
  logic [19:0] hold_q;

  logic [15:0] sample;
  logic signed [REPLICA_BITS-1:0] start_i;
  logic signed [REPLICA_BITS-1:0] start_q;
  logic signed [REPLICA_BITS-1:0] base_i;
  logic signed [REPLICA_BITS-1:0] base_q;
  logic signed [REPLICA_BITS-1:0] operand_i;
  logic signed [REPLICA_BITS-1:0] operand_q;
  logic carry;
  logic [REPLICA_BITS-1:0] sum_i;
  logic [REPLICA_BITS-1:0] sum_q;
  logic [9:0] residual_i;
  logic [9:0] residual_q;

  // the accumulator starts at 16 x + 8 and takes away h s, so the residual needs no subtractor
  assign sample = term_odd ? samples[31:16] : samples[15:0];
  assign start_i = REPLICA_BITS'(signed'({sample[15:8], 4'b1000}));
  assign start_q = REPLICA_BITS'(signed'({sample[7:0], 4'b1000}));
  assign base_i = term_first ? start_i : acc_i_q;
  assign base_q = term_first ? start_q : acc_q_q;

  // polarity 0 is +1 and subtracts the tap
  assign operand_i = mask ? '0 : REPLICA_BITS'(signed'(tap[31:16] ^ {16{~polarity}}));
  assign operand_q = mask ? '0 : REPLICA_BITS'(signed'(tap[15:0] ^ {16{~polarity}}));
  assign carry = ~mask & ~polarity;

  red_prefix_adder #(.WIDTH(REPLICA_BITS)) u_add_i (
    .a(base_i),
    .b(operand_i),
    .carry_in(carry),
    .sum(sum_i)
  );

  red_prefix_adder #(.WIDTH(REPLICA_BITS)) u_add_q (
    .a(base_q),
    .b(operand_q),
    .carry_in(carry),
    .sum(sum_q)
  );

  // no reset: the first term of a group overwrites the accumulators
  always_ff @(posedge clk) begin
    if (term_valid) begin
      acc_i_q <= sum_i;
      acc_q_q <= sum_q;
    end
  end

  // round half up and saturate
  function automatic logic [9:0] saturate(input logic signed [REPLICA_BITS-1:0] value);
    if (value[REPLICA_BITS-1:13] == '0 || value[REPLICA_BITS-1:13] == '1) begin
      return value[13:4];
    end
    return value[REPLICA_BITS-1] ? 10'h200 : 10'h1ff;
  endfunction

  assign residual_i = saturate(acc_i_q);
  assign residual_q = saturate(acc_q_q);

  // hold until the write port drains it along the lane chain
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_q <= {residual_i, residual_q};
    end else if (shift) begin
      hold_q <= hold_in;
    end
  end

  assign hold = hold_q;

endmodule
