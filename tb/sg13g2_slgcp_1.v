// the kit's scan clock gate, for netlist simulation: Liberty gives it as a state table,
// which read_liberty leaves out
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
