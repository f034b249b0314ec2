// ===========================================================================
// zsu_clock_gate.v : integrated clock gate with scan enable
// ===========================================================================

module zsu_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
