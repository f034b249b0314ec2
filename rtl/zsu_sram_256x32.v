// ===========================================================================
// zsu_sram_256x32.v : 256x32 SRAM, port 0 writes, port 1 reads
// ===========================================================================

module zsu_sram_256x32 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [31:0] wr_data,
  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  output wire [31:0] rd_data
);

  // chip selects held inactive during scan
  wire wr_select_n = ~(wr_en & ~scan_en);
  wire rd_select_n = ~(rd_en & ~scan_en);

  wire [31:0] unused_dout0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (wr_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (rd_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
