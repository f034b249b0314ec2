// ===========================================================================
// zsu_tail_stage.v : pole-zero tail-cancellation stage, four lanes
// ===========================================================================

module zsu_tail_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [9:0]  zero,           // z, 1/1024 units
  input  wire [9:0]  pole,           // a, 1/1024 units
  input  wire [2:0]  in_group,
  input  wire        in_valid,
  input  wire        in_run,         // run enable captured with the slot
  input  wire [59:0] in_sample,      // lane j at [15j+14:15j]
  output reg  [2:0]  out_group,
  output reg         out_valid,
  output reg         out_run,
  output reg  [59:0] out_sample
);

  // Pipeline, in cycles after the slot arrives at the inputs
  //
  //   cycle  work                                       registers
  //   0      select u' and y' of the group              previous_*
  //   1      a*y' and z*u' in carry-save form           *_sum_2, *_carry_2
  //   2      a*y' - z*u' + 1024*u + 512 in carry-save,  total_*_3, low_carry_3
  //          carry of its bits 9:0
  //   3      carry-propagate add of bits 27:10          sum_4
  //   4      saturate, write u' and y', output          state, out_*
  //
  // A group's state is read in cycle 0 and written at the end of cycle 4,
  // so the same group is read again (cycle 8) with the new values.

  genvar  g;
  genvar  j;

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  reg [2:0]  group_1;
  reg [2:0]  group_2;
  reg [2:0]  group_3;
  reg [2:0]  group_4;
  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg        valid_4;
  reg        run_1;
  reg        run_2;
  reg        run_3;
  reg        run_4;
  reg [59:0] input_1;
  reg [59:0] input_2;
  reg [59:0] input_3;
  reg [59:0] input_4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_1 <= 3'd0;
      group_2 <= 3'd0;
      group_3 <= 3'd0;
      group_4 <= 3'd0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      run_1   <= 1'b0;
      run_2   <= 1'b0;
      run_3   <= 1'b0;
      run_4   <= 1'b0;
    end else begin
      group_1 <= in_group;
      group_2 <= group_1;
      group_3 <= group_2;
      group_4 <= group_3;
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      run_1   <= in_run;
      run_2   <= run_1;
      run_3   <= run_2;
      run_4   <= run_3;
    end
  end

  always @(posedge clk) begin
    input_1 <= in_sample;
    input_2 <= input_1;
    input_3 <= input_2;
    input_4 <= input_3;
  end

  // ---------------------------------------------------------------------------
  // Per-channel state, one clock gate per group
  // ---------------------------------------------------------------------------

  // A slot with run enable low clears every group. dirty limits the clear
  // to once per idle period, and is set by reset because the arrays have none.
  reg  dirty;
  wire clear_4 = ~run_4 & dirty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dirty <= 1'b1;
    else if (valid_4)
      dirty <= 1'b1;
    else if (clear_4)
      dirty <= 1'b0;
  end

  wire [59:0]  output_4;
  wire [59:0]  input_write  = clear_4 ? 60'd0 : input_4;
  wire [59:0]  output_write = clear_4 ? 60'd0 : output_4;
  wire [479:0] input_state_all;
  wire [479:0] output_state_all;

  generate
    for (g = 0; g < 8; g = g + 1) begin : group
      wire       write = (valid_4 & (group_4 == g)) | clear_4;
      wire       group_clock;
      reg [59:0] input_state;
      reg [59:0] output_state;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (group_clock)
      );

      always @(posedge group_clock) begin
        input_state  <= input_write;
        output_state <= output_write;
      end

      assign input_state_all[60*g +: 60]  = input_state;
      assign output_state_all[60*g +: 60] = output_state;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Cycle 0: state select
  // ---------------------------------------------------------------------------

  // An older slot with run enable low has not yet written its clear, so the
  // state it is about to clear reads as zero.
  wire clear_pending = ~run_1 | ~run_2 | ~run_3 | ~run_4;

  reg [59:0] previous_input_1;
  reg [59:0] previous_output_1;

  always @(posedge clk) begin
    if (clear_pending) begin
      previous_input_1  <= 60'd0;
      previous_output_1 <= 60'd0;
    end else begin
      previous_input_1  <= input_state_all[60*in_group +: 60];
      previous_output_1 <= output_state_all[60*in_group +: 60];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles 1 to 4: arithmetic per lane
  // ---------------------------------------------------------------------------

  // Local copies of the coefficients take the wire from the register unit
  // and the fanout to 60 partial products out of the multiply cycle. They
  // change only while run enable is low, so the extra cycle is not seen.
  reg [9:0] pole_local;
  reg [9:0] zero_local;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_local <= 10'd0;
      zero_local <= 10'd0;
    end else begin
      pole_local <= pole;
      zero_local <= zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save arithmetic
  // ---------------------------------------------------------------------------

  // 3:2 compressor, carry vector in [55:28] and sum vector in [27:0]
  function [55:0] carry_save;
    input [27:0] a;
    input [27:0] b;
    input [27:0] c;
    begin
      carry_save[27:0]  = a ^ b ^ c;
      carry_save[55:28] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // partial product row of a 15-bit signed value and one coefficient bit
  function [27:0] product_row;
    input [14:0] value;
    input        coefficient_bit;
    input [2:0]  shift;
    begin
      product_row = {13'd0, ~(coefficient_bit & value[14]),
                     {14{coefficient_bit}} & value[13:0]} << shift;
    end
  endfunction

  // A 15-bit signed value times a 5-bit coefficient half, as sum [18:0]
  // and carry [46:32]. Each row has its sign bit inverted, which adds 2^14
  // and keeps the row unsigned, so the pair adds up to value * half +
  // 31 * 2^14 and needs no sign extension.
  function [55:0] half_product;
    input [14:0] value;
    input [4:0]  half;
    reg   [55:0] level_1;
    reg   [55:0] level_2;
    begin
      level_1      = carry_save(product_row(value, half[0], 3'd0),
                                product_row(value, half[1], 3'd1),
                                product_row(value, half[2], 3'd2));
      level_2      = carry_save(level_1[27:0], level_1[55:28],
                                product_row(value, half[3], 3'd3));
      half_product = carry_save(level_2[27:0], level_2[55:28],
                                product_row(value, half[4], 3'd4));
    end
  endfunction

  // The value times a 10-bit coefficient, as sum [23:0] and carry [52:34].
  // The pair adds up to value * coefficient + 33 * 31 * 2^14, which lies
  // in 0 to 2^25 - 1.
  function [55:0] product;
    input [14:0] value;
    input [9:0]  coefficient;
    reg   [55:0] high;
    reg   [55:0] low;
    reg   [55:0] level_1;
    begin
      high    = half_product(value, coefficient[9:5]);
      low     = half_product(value, coefficient[4:0]);
      level_1 = carry_save(high[27:0] << 5, low[27:0], low[55:28]);
      product = carry_save(level_1[27:0], level_1[55:28], high[55:28] << 5);
    end
  endfunction

  // Constant of the total, modulo 2^28: the rounding 512, 2^k - 2^(n+k)
  // for each zero vector of n bits at bit k that is complemented in place
  // of negated, and -2^24 for the inverted sign of u. The offsets of the
  // two products cancel. The constant lies in bits that the input row
  // leaves free, so it joins that row.
  localparam [27:0] OFFSET = 28'd512
                           + 28'd1  - 28'h100_0000
                           + 28'd64 - 28'h200_0000
                           - 28'h100_0000;

  initial begin
    assert ((OFFSET & 28'h1FF_FC00) == 28'd0);
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire [14:0] previous_output = previous_output_1[15*j +: 15];
      wire [14:0] previous_input  = previous_input_1[15*j +: 15];

      // products
      wire [55:0] pole_product = product(previous_output, pole_local);
      wire [55:0] zero_product = product(previous_input, zero_local);

      reg [23:0] pole_sum_2;
      reg [24:6] pole_carry_2;
      reg [23:0] zero_sum_2;
      reg [24:6] zero_carry_2;

      always @(posedge clk) begin
        pole_sum_2   <= pole_product[23:0];
        pole_carry_2 <= pole_product[52:34];
        zero_sum_2   <= zero_product[23:0];
        zero_carry_2 <= zero_product[52:34];
      end

      // rows of the total, the zero vectors complemented
      wire [27:0] pole_sum   = {4'd0, pole_sum_2};
      wire [27:0] pole_carry = {3'd0, pole_carry_2, 6'd0};
      wire [27:0] zero_sum   = {4'd0, ~zero_sum_2};
      wire [27:0] zero_carry = {3'd0, ~zero_carry_2, 6'd0};
      wire [27:0] input_row  = {3'd0, ~input_2[15*j+14], input_2[15*j +: 14], 10'd0} | OFFSET;

      // input and rounding join the total because u + floor(acc / 1024)
      // equals floor((acc + 1024 u) / 1024)
      wire [55:0] level_1 = carry_save(pole_sum, pole_carry, zero_sum);
      wire [55:0] level_2 = carry_save(level_1[27:0], level_1[55:28], zero_carry);
      wire [55:0] total   = carry_save(level_2[27:0], level_2[55:28], input_row);

      // The shift drops bits 9:0 of the total, so only their carry is kept.
      // It is formed here, where the cycle has room, to shorten the adder
      // of cycle 3.
      wire [10:0] low_sum = {1'b0, total[9:0]} + {1'b0, total[37:29], 1'b0};

      reg [27:10] total_sum_3;
      reg [27:10] total_carry_3;
      reg         low_carry_3;

      always @(posedge clk) begin
        total_sum_3   <= total[27:10];
        total_carry_3 <= total[55:38];
        low_carry_3   <= low_sum[10];
      end

      // carry-propagate add, exact because the total fits in 28 bits
      reg [27:10] sum_4;

      always @(posedge clk) begin
        sum_4 <= total_sum_3 + total_carry_3 + low_carry_3;
      end

      // saturate to 15 bits
      wire overflow = (sum_4[27:24] != {4{sum_4[24]}});

      assign output_4[15*j +: 15] = !overflow   ? sum_4[24:10] :
                                    sum_4[27]   ? 15'h4000     :
                                                  15'h3FFF;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_group <= 3'd0;
      out_valid <= 1'b0;
      out_run   <= 1'b0;
    end else begin
      out_group <= group_4;
      out_valid <= valid_4;
      out_run   <= run_4;
    end
  end

  always @(posedge clk) begin
    out_sample <= output_4;
  end

endmodule
