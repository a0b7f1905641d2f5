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
  logic [RECORR_ROWS-1:1][BIN_GROUPS-1:1] carry_i_q;
  logic [RECORR_ROWS-1:1][BIN_GROUPS-1:1] carry_q_q;

  logic zero;
  logic [CORRELATION_BITS-1:0] base_i;
  logic [CORRELATION_BITS-1:0] base_q;
  logic [CORRELATION_BITS-1:0] sum_i;
  logic [CORRELATION_BITS-1:0] sum_q;
  logic [BIN_GROUPS-1:1] sum_carry_i;
  logic [BIN_GROUPS-1:1] sum_carry_q;
  logic [CORRELATION_BITS-1:0] spread_i;
  logic [CORRELATION_BITS-1:0] spread_q;
  logic [CORRELATION_BITS-1:0] resolved_i;
  logic [CORRELATION_BITS-1:0] resolved_q;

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
  // The add stops at each 4-bit group, and the group's carry out rides along the ring with the bin. Only the head
  // row holds a whole sum, so the adder's base has no carries. A rotation without a step adds zero, so the tail
  // always takes the adder's sum.
  assign zero = mask | ~step;
  assign base_i = step && step_first ? '0 : bin_i_q[0];
  assign base_q = step && step_first ? '0 : bin_q_q[0];

  red_recorr_lane_adder u_add_i (
    .base(base_i),
    .data(read_data[19:10]),
    .invert(polarity),
    .zero(zero),
    .sum(sum_i),
    .carry_out(sum_carry_i)
  );

  red_recorr_lane_adder u_add_q (
    .base(base_q),
    .data(read_data[9:0]),
    .invert(polarity),
    .zero(zero),
    .sum(sum_q),
    .carry_out(sum_carry_q)
  );

  // carries of the row behind the head, resolved as it moves up
  assign spread_i[GROUP_BITS-1:0] = '0;
  assign spread_q[GROUP_BITS-1:0] = '0;
  for (genvar g = 1; g < BIN_GROUPS; g++) begin : g_spread
    localparam int WIDTH = g < BIN_GROUPS - 1 ? GROUP_BITS : CORRELATION_BITS - GROUP_BITS * g;

    assign spread_i[GROUP_BITS*g +: WIDTH] = WIDTH'(carry_i_q[1][g]);
    assign spread_q[GROUP_BITS*g +: WIDTH] = WIDTH'(carry_q_q[1][g]);
  end

  assign resolved_i = bin_i_q[1] + spread_i;
  assign resolved_q = bin_q_q[1] + spread_q;

  // no reset: the first step of a window starts every bin from zero
  always_ff @(posedge clk) begin
    if (step || rotate) begin
      bin_i_q[0] <= resolved_i;
      bin_q_q[0] <= resolved_q;
      for (int r = 1; r < RECORR_ROWS - 1; r++) begin
        bin_i_q[r] <= bin_i_q[r+1];
        bin_q_q[r] <= bin_q_q[r+1];
        carry_i_q[r] <= carry_i_q[r+1];
        carry_q_q[r] <= carry_q_q[r+1];
      end
      bin_i_q[RECORR_ROWS-1] <= sum_i;
      bin_q_q[RECORR_ROWS-1] <= sum_q;
      carry_i_q[RECORR_ROWS-1] <= sum_carry_i;
      carry_q_q[RECORR_ROWS-1] <= sum_carry_q;
    end
  end

  assign head = {bin_i_q[0], bin_q_q[0]};

endmodule
