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
  zsu_raw_stage u_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (raw_in_data),
    .in_valid  (raw_in_valid),
    .out_data  (middle_data),
    .out_valid (middle_valid)
  );

  // north edge
  zsu_raw_stage u_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (middle_data),
    .in_valid  (middle_valid),
    .out_data  (raw_out_data),
    .out_valid (raw_out_valid)
  );

endmodule
