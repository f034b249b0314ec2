// ===========================================================================
// zsu_raw.v : two-stage raw bus pipeline
// ===========================================================================

module zsu_raw (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] raw_in_data,
  input  wire        raw_in_valid,
  output wire [63:0] raw_out_data,
  output wire        raw_out_valid
);

  wire [63:0] middle_data;
  wire        middle_valid;

  // south edge
  // Stage 1 loads in every cycle and stage 2 holds the last word.
  // raw_in_valid then drives one flip-flop in place of 64 data enables.
  zsu_raw_stage #(
    .HOLD (0)
  ) u_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (raw_in_data),
    .in_valid  (raw_in_valid),
    .out_data  (middle_data),
    .out_valid (middle_valid)
  );

  // north edge
  zsu_raw_stage #(
    .HOLD (1)
  ) u_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (middle_data),
    .in_valid  (middle_valid),
    .out_data  (raw_out_data),
    .out_valid (raw_out_valid)
  );

endmodule
