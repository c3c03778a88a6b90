// ============================================================================
// clock_gate_model.sv : behaviour of the kit's clock gate cell
// ============================================================================
// For RTL runs outside the sign-off command, which brings its own.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
