// ===========================================================================
// flat_select_tb.sv : testbench of the part-select store case
// ===========================================================================

`timescale 1ns/1ps

module flat_select_tb;

  reg        clk   = 1'b0;
  reg        rst_n = 1'b0;
  reg [2:0]  group = 3'd0;
  reg [3:0]  value = 4'd0;
  wire [31:0] stored;
  int        errors = 0;

  flat_select dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .group  (group),
    .value  (value),
    .stored (stored)
  );

  always #5 clk = ~clk;

  // each group gets its own number plus one
  initial begin
    #12 rst_n = 1'b1;
    repeat (8) begin
      @(negedge clk);
      value = 4'(group) + 4'd1;
      @(posedge clk);
      #1;
      if (stored[4*group +: 4] !== value)
        errors++;
      group = group + 3'd1;
    end
    $display("stored %h, expected 87654321", stored);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
