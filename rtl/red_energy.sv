module red_energy
  import red_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [15:0]            start_number,
  input  logic [7:0]             start_status,
  input  logic [7:0]             start_ratio,
  input  logic [31:0]            start_tap,
  input  logic                   clear,
  output logic                   idle,
  output logic                   rings_released,
  output logic                   state_fault,

  input  logic [LANES-1:0][2*CORRELATION_BITS-1:0] head,
  output logic                   ring_rotate,

  input  logic                   flush_valid,
  input  logic [15:0]            flush_number,
  input  logic [7:0]             flush_status,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [15:0]            res_number,
  output logic [7:0]             res_status,
  output logic                   res_flag,
  output logic [1:0]             res_flag_n,
  output logic [4:0]             res_bin,
  output logic [ENERGY_BITS-1:0] res_energy,
  output logic [31:0]            res_efp
);

  localparam int W = CORRELATION_BITS;
  localparam int MAG = W - 1;
  localparam int HALF = (MAG + 1) / 2;
  localparam int ROWS = 2 * HALF;

  // rows left after each carry-save level of the square sum
  function automatic int tree_rows(input int level);
    int rows;
    rows = ROWS;
    for (int k = 0; k < level; k++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (tree_rows(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int TREE_CUT = 3;
  localparam int CUT_ROWS = tree_rows(TREE_CUT);

  // Row i of a square holds m[i] at bit 2i and the doubled cross terms m[i] m[j], j > i, at bit i + j + 1.
  // Rows i and i + HALF never share a bit, so each pair goes into one row.
  function automatic logic [ENERGY_BITS-1:0] square_row(input logic [MAG-1:0] magnitude, input int i);
    logic [ENERGY_BITS-1:0] row;
    row = '0;
    if (i < MAG) begin
      row[2*i] = magnitude[i];
      for (int j = i + 1; j < MAG; j++) begin
        row[i+j+1] = magnitude[i] & magnitude[j];
      end
    end
    return row;
  endfunction

  (* fsm_encoding = "none" *) logic [5:0] state_q;
  logic [5:0] state_d;
  logic [4:0] count_q;
  logic rotate_q;

  logic [15:0] number_q;
  logic [7:0] status_q;
  logic [31:0] efp_q;
  logic [39:0] product_q;

  // squarer pipeline tags: valid, first-path tap, bin index
  localparam int DEPTH = 5;

  logic [DEPTH-1:0] tag_valid_q;
  logic [DEPTH-1:0] tag_power_q;
  // A packed array: synthesis folded the unpacked one into a single 25-bit register named after its first word,
  // which the sign-off RTL check could not pair with the RTL's words.
  logic [DEPTH-1:0][4:0] tag_bin_q;

  logic signed [W-1:0] operand_i_q;
  logic signed [W-1:0] operand_q_q;
  logic [MAG-1:0] mag_i_q;
  logic [MAG-1:0] mag_q_q;
  logic [ROWS-1:0][ENERGY_BITS-1:0] rows;
  logic [CUT_ROWS-1:0][ENERGY_BITS-1:0] partial_q;
  logic [ENERGY_BITS-1:0] sum_row_q;
  logic [ENERGY_BITS-1:0] carry_row_q;
  logic [ENERGY_BITS-1:0] total;
  logic [ENERGY_BITS-1:0] sum_q;

  logic [ENERGY_BITS-1:0] worst_q;
  logic [4:0] worst_bin_q;

  // The verdict is the flag and two complement copies, each in a register of its own. The copies take their compare
  // from a second comparator, so that one wrong register or gate gives an invalid code and never a clean one.
  logic flag_q;
  logic flag_n1_q;
  logic flag_n2_q;
  logic flag_start;
  logic flag_above;
  logic copy_start;
  logic copy_above;

  logic power_out;
  logic bin_out;
  logic last_bin_out;
  logic feed_tap;
  logic feed_bin;
  logic [2*CORRELATION_BITS-1:0] selected;
  logic [ENERGY_BITS+1:0] threshold;
  logic forced;
  logic [32:0] product_addend;
  logic [32:0] product_sum;

  assign power_out = tag_valid_q[DEPTH-1] && tag_power_q[DEPTH-1];
  assign bin_out = tag_valid_q[DEPTH-1] && !tag_power_q[DEPTH-1];
  assign last_bin_out = bin_out && tag_bin_q[DEPTH-1] == 5'd31;

  // control
  always_comb begin
    state_d = state_q;
    case (state_q)
      ENERGY_IDLE: if (start) state_d = ENERGY_POWER;
      ENERGY_POWER: if (power_out) state_d = ENERGY_PRODUCT;
      ENERGY_PRODUCT: if (count_q == 5'd7) state_d = ENERGY_READ;
      ENERGY_READ: if (count_q == 5'd31) state_d = ENERGY_DRAIN;
      ENERGY_DRAIN: if (last_bin_out) state_d = ENERGY_HOLD;
      ENERGY_HOLD: if (res_ready) state_d = ENERGY_IDLE;
      default: state_d = ENERGY_IDLE;
    endcase
    if (clear) begin
      state_d = ENERGY_IDLE;
    end
  end

  assign state_fault = !(state_q == ENERGY_IDLE || state_q == ENERGY_POWER || state_q == ENERGY_PRODUCT
                         || state_q == ENERGY_READ || state_q == ENERGY_DRAIN || state_q == ENERGY_HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ENERGY_IDLE;
      count_q <= '0;
      rotate_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if ((state_q == ENERGY_PRODUCT && count_q != 5'd7) || state_q == ENERGY_READ) begin
        count_q <= count_q + 5'd1;
      end else begin
        count_q <= '0;
      end
      rotate_q <= !clear && state_q == ENERGY_READ && count_q[2:0] == 3'd6;
    end
  end

  assign idle = state_q == ENERGY_IDLE;
  assign ring_rotate = rotate_q;
  assign rings_released = state_q == ENERGY_READ && count_q == 5'd31;

  // The record and the squarer operand follow their inputs while idle, so start drives only the state and the tags.
  always_ff @(posedge clk) begin
    if (state_q == ENERGY_IDLE) begin
      number_q <= start_number;
      status_q <= start_status;
    end
  end

  // threshold R * Efp by shift and add, the ratio waiting in the low byte of the product
  assign product_addend = product_q[0] ? {1'b0, efp_q} : 33'd0;

  red_prefix_adder #(
    .WIDTH(33)
  ) u_product_adder (
    .a({1'b0, product_q[39:8]}),
    .b(product_addend),
    .carry_in(1'b0),
    .sum(product_sum)
  );

  always_ff @(posedge clk) begin
    if (state_q == ENERGY_IDLE) begin
      product_q <= {32'd0, start_ratio};
    end else if (state_q == ENERGY_PRODUCT) begin
      product_q <= {product_sum, product_q[7:1]};
    end
    if (power_out) begin
      efp_q <= sum_q[31:0];
    end
  end

  assign threshold = {product_q, 6'b0};

  // squarer input: the first-path tap, then the ring heads in bin order
  assign feed_tap = state_q == ENERGY_IDLE && start;
  assign feed_bin = state_q == ENERGY_READ;
  assign selected = head[count_q[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else if (clear) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[DEPTH-2:0], feed_tap || feed_bin};
    end
  end

  always_ff @(posedge clk) begin
    tag_power_q <= {tag_power_q[DEPTH-2:0], feed_tap};
    tag_bin_q[0] <= count_q;
    for (int s = 1; s < DEPTH; s++) begin
      tag_bin_q[s] <= tag_bin_q[s-1];
    end

    if (state_q == ENERGY_IDLE) begin
      operand_i_q <= W'(signed'(start_tap[31:16]));
      operand_q_q <= W'(signed'(start_tap[15:0]));
    end else if (feed_bin) begin
      operand_i_q <= selected[2*W-1:W];
      operand_q_q <= selected[W-1:0];
    end

    if (tag_valid_q[0]) begin
      mag_i_q <= MAG'(operand_i_q[W-1] ? -operand_i_q : operand_i_q);
      mag_q_q <= MAG'(operand_q_q[W-1] ? -operand_q_q : operand_q_q);
    end
  end

  // squares of both parts as one sum of rows, reduced by carry-save levels and a final prefix add
  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      rows[i] = square_row(mag_i_q, i) | square_row(mag_i_q, i + HALF);
      rows[HALF+i] = square_row(mag_q_q, i) | square_row(mag_q_q, i + HALF);
    end
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_tree
    localparam int IN = tree_rows(k);
    localparam int TRIPLES = IN / 3;

    logic [IN-1:0][ENERGY_BITS-1:0] in_rows;
    logic [tree_rows(k+1)-1:0][ENERGY_BITS-1:0] out_rows;

    if (k == 0) begin : g_first
      assign in_rows = rows;
    end else if (k == TREE_CUT) begin : g_cut
      assign in_rows = partial_q;
    end else begin : g_next
      assign in_rows = g_tree[k-1].out_rows;
    end

    for (genvar g = 0; g < TRIPLES; g++) begin : g_triple
      assign out_rows[2*g] = in_rows[3*g] ^ in_rows[3*g+1] ^ in_rows[3*g+2];
      assign out_rows[2*g+1] = ((in_rows[3*g] & in_rows[3*g+1]) | (in_rows[3*g] & in_rows[3*g+2]) | (in_rows[3*g+1] & in_rows[3*g+2])) << 1;
    end

    for (genvar r = 3 * TRIPLES; r < IN; r++) begin : g_pass
      assign out_rows[r-TRIPLES] = in_rows[r];
    end
  end

  red_prefix_adder #(
    .WIDTH(ENERGY_BITS)
  ) u_sum_adder (
    .a(sum_row_q),
    .b(carry_row_q),
    .carry_in(1'b0),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (tag_valid_q[1]) begin
      partial_q <= g_tree[TREE_CUT-1].out_rows;
    end

    if (tag_valid_q[2]) begin
      sum_row_q <= g_tree[LEVELS-1].out_rows[0];
      carry_row_q <= g_tree[LEVELS-1].out_rows[1];
    end

    if (tag_valid_q[3]) begin
      sum_q <= total;
    end
  end

  // worst bin, lowest index on a tie
  always_ff @(posedge clk) begin
    if (bin_out) begin
      if (tag_bin_q[DEPTH-1] == '0 || sum_q > worst_q) begin
        worst_q <= sum_q;
        worst_bin_q <= tag_bin_q[DEPTH-1];
      end
    end
  end

  // threshold verdict
  // Cleared by the state code when the pass starts and only set after that, so that a bin tag upset can add a
  // compare but never clear the verdict.
  red_energy_compare u_flag_compare (
    .state(state_q),
    .tag_valid(tag_valid_q[DEPTH-1]),
    .tag_power(tag_power_q[DEPTH-1]),
    .energy(sum_q),
    .threshold(threshold),
    .start(flag_start),
    .above(flag_above)
  );

  red_energy_compare u_copy_compare (
    .state(state_q),
    .tag_valid(tag_valid_q[DEPTH-1]),
    .tag_power(tag_power_q[DEPTH-1]),
    .energy(sum_q),
    .threshold(threshold),
    .start(copy_start),
    .above(copy_above)
  );

  always_ff @(posedge clk) begin
    if (flag_start) begin
      flag_q <= 1'b0;
    end else if (flag_above) begin
      flag_q <= 1'b1;
    end

    if (copy_start) begin
      flag_n1_q <= 1'b1;
      flag_n2_q <= 1'b1;
    end else if (copy_above) begin
      flag_n1_q <= 1'b0;
      flag_n2_q <= 1'b0;
    end
  end

  // result, forced for a flushed window or a window-scope fault
  assign forced = flush_valid || status_q != '0;
  assign res_valid = flush_valid || (state_q == ENERGY_HOLD && !clear);
  assign res_number = flush_valid ? flush_number : number_q;
  assign res_status = flush_valid ? flush_status : status_q;
  assign res_flag = forced || flag_q;
  assign res_flag_n = forced ? 2'b00 : {flag_n1_q, flag_n2_q};
  assign res_bin = forced ? '0 : worst_bin_q;
  assign res_energy = forced ? '0 : worst_q;
  assign res_efp = forced ? '0 : efp_q;

endmodule
