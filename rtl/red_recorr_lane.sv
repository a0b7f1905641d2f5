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

  output logic [5:0]  read_address,
  input  logic [19:0] read_data,
  output logic [2*CORRELATION_BITS-1:0] head
);

  logic [5:0] address_q;
  logic signed [CORRELATION_BITS-1:0] bin_i_q [RECORR_ROWS];
  logic signed [CORRELATION_BITS-1:0] bin_q_q [RECORR_ROWS];

  logic signed [CORRELATION_BITS-1:0] operand_i;
  logic signed [CORRELATION_BITS-1:0] operand_q;
  logic signed [CORRELATION_BITS-1:0] base_i;
  logic signed [CORRELATION_BITS-1:0] base_q;
  logic carry;

  // address: down a row of bins (-8) within a step, then on to the next step (+2 - 24)
  always_ff @(posedge clk) begin
    if (load) begin
      address_q <= base_address - 6'(LANE);
    end else if (step) begin
      address_q <= address_q + (step_last ? 6'd26 : 6'd56);
    end
  end

  assign read_address = address_q;

  // one-cycle loop: read mux, negate by the polarity, add into the tail of the ring
  assign operand_i = mask ? '0 : CORRELATION_BITS'(signed'(read_data[19:10] ^ {RESIDUAL_BITS{polarity}}));
  assign operand_q = mask ? '0 : CORRELATION_BITS'(signed'(read_data[9:0] ^ {RESIDUAL_BITS{polarity}}));
  assign carry = polarity & ~mask;
  assign base_i = step_first ? '0 : bin_i_q[0];
  assign base_q = step_first ? '0 : bin_q_q[0];

  // no reset: the first step of a window starts every bin from zero
  always_ff @(posedge clk) begin
    if (step || rotate) begin
      for (int r = 0; r < RECORR_ROWS - 1; r++) begin
        bin_i_q[r] <= bin_i_q[r+1];
        bin_q_q[r] <= bin_q_q[r+1];
      end
    end
    if (step) begin
      bin_i_q[RECORR_ROWS-1] <= base_i + operand_i + CORRELATION_BITS'(carry);
      bin_q_q[RECORR_ROWS-1] <= base_q + operand_q + CORRELATION_BITS'(carry);
    end else if (rotate) begin
      bin_i_q[RECORR_ROWS-1] <= bin_i_q[0];
      bin_q_q[RECORR_ROWS-1] <= bin_q_q[0];
    end
  end

  assign head = {bin_i_q[0], bin_q_q[0]};

endmodule
