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
  //   cycle  work                                    registers
  //   0      select u' and y' of the group           previous_*
  //   1      u' and y' times coefficient halves      *_high, *_low
  //   2      join the halves                         *_product
  //   3      a*y' - z*u' + 1024*u + 512              sum
  //   4      saturate, write u' and y', output       state, out_*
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

  wire signed [5:0] pole_high = $signed({1'b0, pole_local[9:5]});
  wire signed [5:0] pole_low  = $signed({1'b0, pole_local[4:0]});
  wire signed [5:0] zero_high = $signed({1'b0, zero_local[9:5]});
  wire signed [5:0] zero_low  = $signed({1'b0, zero_local[4:0]});

  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire signed [14:0] previous_output = previous_output_1[15*j +: 15];
      wire signed [14:0] previous_input  = previous_input_1[15*j +: 15];

      // coefficient halves
      reg signed [19:0] pole_high_2;
      reg signed [19:0] pole_low_2;
      reg signed [19:0] zero_high_2;
      reg signed [19:0] zero_low_2;

      always @(posedge clk) begin
        pole_high_2 <= previous_output * pole_high;
        pole_low_2  <= previous_output * pole_low;
        zero_high_2 <= previous_input * zero_high;
        zero_low_2  <= previous_input * zero_low;
      end

      // products
      reg signed [24:0] pole_product_3;
      reg signed [24:0] zero_product_3;

      always @(posedge clk) begin
        pole_product_3 <= $signed({pole_high_2, 5'd0}) + pole_low_2;
        zero_product_3 <= $signed({zero_high_2, 5'd0}) + zero_low_2;
      end

      // input and rounding join the sum because u + floor(acc / 1024)
      // equals floor((acc + 1024 u) / 1024)
      wire signed [24:0] input_term = $signed({input_3[15*j +: 15], 10'd512});

      reg signed [27:0] sum_4;

      always @(posedge clk) begin
        sum_4 <= pole_product_3 - zero_product_3 + input_term;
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
