// ===========================================================================
// zsu_spare_group.v : spare cells for metal-only changes
// ===========================================================================

// Every input is held by the group's tie cell. The flip-flops are clocked
// through a gate of their own whose enable is tied low, so they hold in
// functional mode, shift with scan_en and are already sinks of the tree.
module zsu_spare_group (
  input  wire clk,
  input  wire scan_en
);

  wire tie_high;
  wire tie_low;
  wire gclk;

  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (tie_high),
    .LO (tie_low)
  );

  // flip-flops with reset
  zsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (tie_low),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  sky130_fd_sc_hd__dfrtp_1 u_flop_0 (
    .CLK     (gclk),
    .D       (tie_low),
    .RESET_B (tie_high),
    .Q       ()
  );

  sky130_fd_sc_hd__dfrtp_1 u_flop_1 (
    .CLK     (gclk),
    .D       (tie_low),
    .RESET_B (tie_high),
    .Q       ()
  );

  // gates
  sky130_fd_sc_hd__nand2_1 u_nand2_0 (
    .A (tie_high),
    .B (tie_high),
    .Y ()
  );

  sky130_fd_sc_hd__nand2_1 u_nand2_1 (
    .A (tie_high),
    .B (tie_high),
    .Y ()
  );

  sky130_fd_sc_hd__nor2_1 u_nor2_0 (
    .A (tie_low),
    .B (tie_low),
    .Y ()
  );

  sky130_fd_sc_hd__nor2_1 u_nor2_1 (
    .A (tie_low),
    .B (tie_low),
    .Y ()
  );

  sky130_fd_sc_hd__inv_2 u_inv_0 (
    .A (tie_low),
    .Y ()
  );

  sky130_fd_sc_hd__inv_2 u_inv_1 (
    .A (tie_low),
    .Y ()
  );

  sky130_fd_sc_hd__mux2_1 u_mux2 (
    .A0 (tie_low),
    .A1 (tie_low),
    .S  (tie_low),
    .X  ()
  );

  sky130_fd_sc_hd__a21oi_1 u_a21oi (
    .A1 (tie_low),
    .A2 (tie_low),
    .B1 (tie_low),
    .Y  ()
  );

  sky130_fd_sc_hd__xnor2_1 u_xnor2 (
    .A (tie_low),
    .B (tie_low),
    .Y ()
  );

  sky130_fd_sc_hd__buf_4 u_buf (
    .A (tie_low),
    .X ()
  );

endmodule
