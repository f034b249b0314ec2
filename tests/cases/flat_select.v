// ===========================================================================
// flat_select.v : indexed part-select store, as in the keep unit
// ===========================================================================

module flat_select (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  group,
  input  wire [3:0]  value,
  output reg  [31:0] stored
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stored <= 32'd0;
    else
      stored[4*group +: 4] <= value;
  end

endmodule
