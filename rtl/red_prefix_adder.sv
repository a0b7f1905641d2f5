module red_prefix_adder #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // Every prefix level is kept as a net, because the area mapping would otherwise fold the tree back into a ripple chain.
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    (* keep *) logic [WIDTH-1:0] generate_bits;
    (* keep *) logic [WIDTH-1:0] propagate_bits;

    if (k == 0) begin : g_bit
      assign propagate_bits = a ^ b;
      assign generate_bits = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
    end else begin : g_merge
      localparam int SPAN = 1 << (k - 1);

      assign generate_bits[SPAN-1:0] = g_level[k-1].generate_bits[SPAN-1:0];
      assign propagate_bits[SPAN-1:0] = g_level[k-1].propagate_bits[SPAN-1:0];
      for (genvar i = SPAN; i < WIDTH; i++) begin : g_node
        assign generate_bits[i] = g_level[k-1].generate_bits[i] | (g_level[k-1].propagate_bits[i] & g_level[k-1].generate_bits[i-SPAN]);
        assign propagate_bits[i] = g_level[k-1].propagate_bits[i] & g_level[k-1].propagate_bits[i-SPAN];
      end
    end
  end

  assign half_sum = a ^ b;
  assign carry = {g_level[LEVELS].generate_bits[WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
