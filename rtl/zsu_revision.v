// ===========================================================================
// zsu_revision.v : revision number held by tie cells
// ===========================================================================

// Each bit has a tie cell of its own, so that a metal revision can set any
// value by moving the bit's wire between the cell's two outputs.
module zsu_revision #(
  parameter [15:0] VALUE = 16'h0000
) (
  output wire [15:0] revision
);

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bit
      wire tie_high;
      wire tie_low;

      sky130_fd_sc_hd__conb_1 u_tie (
        .HI (tie_high),
        .LO (tie_low)
      );

      assign revision[i] = VALUE[i] ? tie_high : tie_low;
    end
  endgenerate

endmodule
