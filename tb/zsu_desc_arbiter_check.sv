// ===========================================================================
// zsu_desc_arbiter_check.sv : head mask against the close-order head entry
// ===========================================================================

module zsu_desc_arbiter_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   head_mask,
  input  wire [255:0] order_mask,
  input  wire [6:0]   order_head,
  input  wire         order_empty
);

  // The close-order entries have no reset and hold old masks, so an empty
  // queue must read 0 rather than the entry under order_head.
  wire [3:0] head_entry = order_mask[4*order_head[5:0] +: 4];
  wire [3:0] expected   = order_empty ? 4'd0 : head_entry;

  // Armed by the first reset, because nothing holds before it.
  reg        armed    = 1'b0;
  int        failures = 0;

  // Checked at the falling edge, because the entries load on gated clocks
  // and would race a check at the rising edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      assert (head_mask == expected) else begin
        failures++;
        $error("head_mask %b, expected %b at close-order entry %0d", head_mask, expected, order_head[5:0]);
      end
    end
  end

endmodule

bind zsu_desc_arbiter zsu_desc_arbiter_check u_head_mask_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .head_mask   (head_mask),
  .order_mask  (order_mask),
  .order_head  (order_head),
  .order_empty (order_empty)
);
