module red_recorr_lane_adder
  import red_pkg::*;
(
  input  logic [CORRELATION_BITS-1:0] base,
  input  logic [RESIDUAL_BITS-1:0]    data,
  input  logic                        invert,
  input  logic                        zero,
  output logic [CORRELATION_BITS-1:0] sum,
  output logic [BIN_GROUPS-1:1]       carry_out
);

  localparam int SIGN_GROUP = (RESIDUAL_BITS - 1 + GROUP_BITS - 1) / GROUP_BITS;
  localparam int LEVELS = $clog2(GROUP_BITS);

  logic set_bit;
  logic clear_bit;
  logic [BIN_GROUPS-1:0] group_carry;

  // operand bit taken for a residual bit of one and for one of zero
  assign set_bit = ~zero & ~invert;
  assign clear_bit = ~zero & invert;

  // The read data come last in the loop, so every term that does not depend on them is formed first and each data
  // bit only selects between two of them. The selects are a module of their own, kept through synthesis, because
  // mapping would otherwise fold the early terms back in behind the data.
  for (genvar g = 0; g < BIN_GROUPS; g++) begin : g_group
    localparam int GROUP = g;
    localparam int LOW = GROUP_BITS * g;
    localparam int WIDTH = g < BIN_GROUPS - 1 ? GROUP_BITS : CORRELATION_BITS - LOW;

    if (g < SIGN_GROUP) begin : g_prefix
      logic [WIDTH-1:0] bits;
      logic [WIDTH-1:0] propagate_set;
      logic [WIDTH-1:0] propagate_clear;
      logic [WIDTH-1:0] generate_set;
      logic [WIDTH-1:0] generate_clear;
      logic [WIDTH-1:0] carry;
      logic carry_in;

      // the negation's plus one
      assign carry_in = clear_bit & 1'(GROUP == 0);

      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam int SOURCE = LOW + i < RESIDUAL_BITS ? LOW + i : RESIDUAL_BITS - 1;

        assign bits[i] = data[SOURCE];
        assign propagate_set[i] = base[LOW+i] ^ set_bit;
        assign propagate_clear[i] = base[LOW+i] ^ clear_bit;
        if (i == 0) begin : g_first
          assign generate_set[i] = (base[LOW+i] & set_bit) | (propagate_set[i] & carry_in);
          assign generate_clear[i] = (base[LOW+i] & clear_bit) | (propagate_clear[i] & carry_in);
        end else begin : g_next
          assign generate_set[i] = base[LOW+i] & set_bit;
          assign generate_clear[i] = base[LOW+i] & clear_bit;
        end
      end

      for (genvar k = 0; k <= LEVELS; k++) begin : g_level
        logic [WIDTH-1:0] generate_bits;
        logic [WIDTH-1:0] propagate_bits;

        if (k == 0) begin : g_select
          (* keep_hierarchy *)
          red_recorr_lane_mux #(.WIDTH(2 * WIDTH)) u_mux (
            .select({bits, bits}),
            .when_set({generate_set, propagate_set}),
            .when_clear({generate_clear, propagate_clear}),
            .out({generate_bits, propagate_bits})
          );
        end else begin : g_merge
          localparam int SPAN = 1 << (k - 1);

          assign generate_bits[SPAN-1:0] = g_level[k-1].generate_bits[SPAN-1:0];
          assign propagate_bits[SPAN-1:0] = g_level[k-1].propagate_bits[SPAN-1:0];
          for (genvar i = SPAN; i < WIDTH; i++) begin : g_node
            assign generate_bits[i] = g_level[k-1].generate_bits[i]
                                      | (g_level[k-1].propagate_bits[i] & g_level[k-1].generate_bits[i-SPAN]);
            assign propagate_bits[i] = g_level[k-1].propagate_bits[i] & g_level[k-1].propagate_bits[i-SPAN];
          end
        end
      end

      assign carry = {g_level[LEVELS].generate_bits[WIDTH-2:0], carry_in};
      assign sum[LOW +: WIDTH] = g_level[0].propagate_bits ^ carry;
      assign group_carry[GROUP] = g_level[LEVELS].generate_bits[WIDTH-1];
    end else begin : g_sign
      // every operand bit here is the sign, so the group either keeps the base or adds all ones to it
      logic [WIDTH:0] when_set;
      logic [WIDTH:0] when_clear;

      assign when_set = base[LOW +: WIDTH] + {WIDTH{set_bit}};
      assign when_clear = base[LOW +: WIDTH] + {WIDTH{clear_bit}};

      (* keep_hierarchy *)
      red_recorr_lane_mux #(.WIDTH(WIDTH + 1)) u_mux (
        .select({(WIDTH + 1){data[RESIDUAL_BITS-1]}}),
        .when_set(when_set),
        .when_clear(when_clear),
        .out({group_carry[GROUP], sum[LOW +: WIDTH]})
      );
    end
  end

  assign carry_out = group_carry[BIN_GROUPS-2:0];

endmodule
