module red_recorr_lane
  import red_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,

  input  logic        load,
  input  logic [5:0]  base_address,
  input  logic        step,
  input  logic        step_last,
  input  logic        step_first,
  input  logic        polarity,
  input  logic        mask,
  input  logic        rotate,

  output logic [READ_SLICES-1:0][7:0] read_select_low,
  output logic [READ_SLICES-1:0][2:0] read_select_high,
  input  logic [19:0] read_data,
  output logic [2*CORRELATION_BITS-1:0] head
);

  logic [5:0] address_q;
  logic [5:0] address_next;
  logic signed [CORRELATION_BITS-1:0] bin_i_q [RECORR_ROWS];
  logic signed [CORRELATION_BITS-1:0] bin_q_q [RECORR_ROWS];

  logic [CORRELATION_BITS-1:0] operand_i;
  logic [CORRELATION_BITS-1:0] operand_q;
  logic [CORRELATION_BITS-1:0] base_i;
  logic [CORRELATION_BITS-1:0] base_q;
  logic [CORRELATION_BITS-1:0] sum_i;
  logic [CORRELATION_BITS-1:0] sum_q;
  logic carry;

  // address: down a row of bins (-8) within a step, then on to the next step (+2 - 24)
  assign address_next = load ? base_address - 6'(LANE) : address_q + (step_last ? 6'd26 : 6'd56);

  always_ff @(posedge clk) begin
    if (load || step) begin
      address_q <= address_next;
    end
  end

  // Each slice of the read word has its own copy of the select, one-hot in the low bits, to cut the fan-out ahead of
  // the read mux. The copies are equal, so they are kept from being merged.
  for (genvar s = 0; s < READ_SLICES; s++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (load || step) begin
        read_select_low[s] <= 8'(1) << address_next[2:0];
        read_select_high[s] <= address_next[5:3];
      end
    end
  end

  // one-cycle loop: read mux, negate by the polarity, add into the tail of the ring
  assign operand_i = mask ? '0 : CORRELATION_BITS'(signed'(read_data[19:10] ^ {RESIDUAL_BITS{polarity}}));
  assign operand_q = mask ? '0 : CORRELATION_BITS'(signed'(read_data[9:0] ^ {RESIDUAL_BITS{polarity}}));
  assign carry = polarity & ~mask;
  assign base_i = step_first ? '0 : bin_i_q[0];
  assign base_q = step_first ? '0 : bin_q_q[0];

  red_prefix_adder #(.WIDTH(CORRELATION_BITS)) u_add_i (
    .a(base_i),
    .b(operand_i),
    .carry_in(carry),
    .sum(sum_i)
  );

  red_prefix_adder #(.WIDTH(CORRELATION_BITS)) u_add_q (
    .a(base_q),
    .b(operand_q),
    .carry_in(carry),
    .sum(sum_q)
  );

  // no reset: the first step of a window starts every bin from zero
  always_ff @(posedge clk) begin
    if (step || rotate) begin
      for (int r = 0; r < RECORR_ROWS - 1; r++) begin
        bin_i_q[r] <= bin_i_q[r+1];
        bin_q_q[r] <= bin_q_q[r+1];
      end
    end
    if (step) begin
      bin_i_q[RECORR_ROWS-1] <= sum_i;
      bin_q_q[RECORR_ROWS-1] <= sum_q;
    end else if (rotate) begin
      bin_i_q[RECORR_ROWS-1] <= bin_i_q[0];
      bin_q_q[RECORR_ROWS-1] <= bin_q_q[0];
    end
  end

  assign head = {bin_i_q[0], bin_q_q[0]};

endmodule
