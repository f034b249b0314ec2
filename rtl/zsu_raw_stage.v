// ===========================================================================
// zsu_raw_stage.v : one register stage of the raw bus
// ===========================================================================

module zsu_raw_stage #(
  parameter HOLD = 1               // 1: data loads only with a word
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] in_data,
  input  wire        in_valid,
  output reg  [63:0] out_data,
  output reg         out_valid
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  generate
    if (HOLD) begin : hold
      always @(posedge clk) begin
        if (in_valid)
          out_data <= in_data;
      end
    end else begin : load
      always @(posedge clk) begin
        out_data <= in_data;
      end
    end
  endgenerate

endmodule
