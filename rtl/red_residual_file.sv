module red_residual_file
  import red_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [5:0]             write_address,
  input  logic [19:0]            write_data,

  input  logic [LANES-1:0][READ_SLICES-1:0][7:0] read_select_low,
  input  logic [LANES-1:0][READ_SLICES-1:0][2:0] read_select_high,
  output logic [LANES-1:0][19:0] read_data
);

  logic [19:0] entry_q [FILE_DEPTH];

  // no reset: an entry is read only after the write port has filled it
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry_q[write_address] <= write_data;
    end
  end

  // read ports: a one-hot level over the low address bits, then a binary level over the high bits
  for (genvar l = 0; l < LANES; l++) begin : g_read
    for (genvar s = 0; s < READ_SLICES; s++) begin : g_slice
      // The group outputs are kept so that mapping cannot pull the high select bits into the wide first level.
      (* keep *) logic [SLICE_BITS-1:0] group [FILE_DEPTH/8];

      always_comb begin
        for (int h = 0; h < FILE_DEPTH / 8; h++) begin
          group[h] = '0;
          for (int k = 0; k < 8; k++) begin
            group[h] = group[h] | (entry_q[8*h+k][SLICE_BITS*s +: SLICE_BITS] & {SLICE_BITS{read_select_low[l][s][k]}});
          end
        end
      end

      assign read_data[l][SLICE_BITS*s +: SLICE_BITS] = group[read_select_high[l][s]];
    end
  end

endmodule
