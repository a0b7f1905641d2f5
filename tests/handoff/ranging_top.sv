// Stand-in chip top: Sagebrush-RED beside one register of kit flops for each port that the ranging engine or the
// receive front end drives or takes. Launch flops toggle, so that every path switches both ways.
module ranging_top (
  input  logic       clk_core,
  input  logic       clk_fe,
  input  logic       rst_core_n,
  input  logic       rst_fe_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  logic        tap_valid;
  logic        tap_first;
  logic [31:0] tap_data;
  logic        tap_ready;
  logic        sts_valid;
  logic        sts_last;
  logic [15:0] sts_data;
  logic        sts_ready;
  logic        result_ready;
  logic        result_valid;
  logic        result_last;
  logic [31:0] result_data;
  logic        sample_valid;
  logic        sample_last;
  logic [63:0] sample_data;
  logic        sample_ready;

  // ranging engine, clk_core
  logic [52:0] engine_out;
  assign {tap_valid, tap_first, tap_data, sts_valid, sts_last, sts_data, result_ready} = engine_out;
  for (genvar i = 0; i < 53; i++) begin : g_engine_out
    logic toggle;
    (* keep *) sg13g2_inv_1 u_inv (.A(engine_out[i]), .Y(toggle));
    (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk_core), .RESET_B(rst_core_n), .D(toggle), .Q(engine_out[i]));
  end

  logic [35:0] engine_in;
  assign engine_in = {tap_ready, sts_ready, result_valid, result_last, result_data};
  for (genvar i = 0; i < 36; i++) begin : g_engine_in
    (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk_core), .RESET_B(rst_core_n), .D(engine_in[i]), .Q());
  end

  // receive front end, clk_fe
  logic [65:0] front_end_out;
  assign {sample_valid, sample_last, sample_data} = front_end_out;
  for (genvar i = 0; i < 66; i++) begin : g_front_end_out
    logic toggle;
    (* keep *) sg13g2_inv_1 u_inv (.A(front_end_out[i]), .Y(toggle));
    (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk_fe), .RESET_B(rst_fe_n), .D(toggle), .Q(front_end_out[i]));
  end

  (* keep *) sg13g2_dfrbpq_1 u_front_end_ready (.CLK(clk_fe), .RESET_B(rst_fe_n), .D(sample_ready), .Q());

  sagebrush_red u_red (
    .clk_core     (clk_core),
    .clk_fe       (clk_fe),
    .rst_core_n   (rst_core_n),
    .rst_fe_n     (rst_fe_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data),
    .sample_last  (sample_last),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_data     (tap_data),
    .tap_first    (tap_first),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .sts_data     (sts_data),
    .sts_last     (sts_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
