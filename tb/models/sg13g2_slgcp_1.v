// stands in for the kit's clock gate cell in the project's own simulations only, because the kit's model
// uses a UDP latch that Verilator does not build
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
