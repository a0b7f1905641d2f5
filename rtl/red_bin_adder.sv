module red_bin_adder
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

  // operand bit for a residual bit of one and of zero; negation adds one at the bottom
  assign set_bit = ~zero & ~invert;
  assign clear_bit = ~zero & invert;

  // The read data come last in the loop, so every term that does not depend on them is formed first and each data
  // bit only selects between two of them. The nets are kept because mapping would otherwise mix the early terms back
  // in after the data.
  for (genvar g = 0; g < BIN_GROUPS; g++) begin : g_group
    localparam int GROUP = g;
    localparam int LOW = GROUP_BITS * g;
    localparam int WIDTH = g < BIN_GROUPS - 1 ? GROUP_BITS : CORRELATION_BITS - LOW;

    if (g < SIGN_GROUP) begin : g_prefix
      (* keep *) logic [WIDTH-1:0] propagate_set;
      (* keep *) logic [WIDTH-1:0] propagate_clear;
      (* keep *) logic [WIDTH-1:0] generate_set;
      (* keep *) logic [WIDTH-1:0] generate_clear;
      logic [WIDTH-1:0] bits;
      logic [WIDTH-1:0] carry;
      logic carry_in;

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
        (* keep *) logic [WIDTH-1:0] generate_bits;
        (* keep *) logic [WIDTH-1:0] propagate_bits;

        if (k == 0) begin : g_select
          for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            assign generate_bits[i] = bits[i] ? generate_set[i] : generate_clear[i];
            assign propagate_bits[i] = bits[i] ? propagate_set[i] : propagate_clear[i];
          end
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
      (* keep *) logic [WIDTH:0] when_set;
      (* keep *) logic [WIDTH:0] when_clear;

      assign when_set = base[LOW +: WIDTH] + {WIDTH{set_bit}};
      assign when_clear = base[LOW +: WIDTH] + {WIDTH{clear_bit}};
      assign {group_carry[GROUP], sum[LOW +: WIDTH]} = data[RESIDUAL_BITS-1] ? when_set : when_clear;
    end
  end

  assign carry_out = group_carry[BIN_GROUPS-2:0];

endmodule
