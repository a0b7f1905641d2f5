module red_recorr_lane_mux #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign out[i] = select[i] ? when_set[i] : when_clear[i];
  end

endmodule
