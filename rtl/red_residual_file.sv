module red_residual_file
  import red_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [5:0]             write_address,
  input  logic [19:0]            write_data,

  input  logic [LANES-1:0][5:0]  read_address,
  output logic [LANES-1:0][19:0] read_data
);

  logic [19:0] entry_q [FILE_DEPTH];

  // no reset: an entry is read only after the write port has filled it
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry_q[write_address] <= write_data;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign read_data[l] = entry_q[read_address[l]];
  end

endmodule
