// ===========================================================================
// zsu_input.v : ADC capture, alignment, pedestal and tail cancellation
// ===========================================================================

module zsu_input #(
  parameter TAIL_STAGES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // samples
  input  wire [39:0] adc_data,
  input  wire        adc_valid,
  input  wire        adc_first,

  // active settings
  input  wire        act_run,
  input  wire [29:0] act_zero,
  input  wire [29:0] act_pole,

  // register bus
  input  wire        reg_wr,
  input  wire        reg_rd,
  input  wire [11:0] reg_addr,
  input  wire [15:0] reg_wdata,
  output reg  [15:0] reg_rdata,

  // status
  output reg         framing_evt,
  output wire        aligned,

  // filtered slot, registers, one cycle before the ring write
  output wire [2:0]  slot_group,
  output wire [16:0] slot_bin,
  output wire        slot_enabled,
  output reg         slot_ahead,     // the five slots after this one enabled
  output wire        slot_valid,
  output wire [59:0] slot_sample     // filtered sample s, lane j at [15j+14:15j]
);

  localparam TAIL_LATENCY = 5 * TAIL_STAGES;

  genvar c;
  genvar j;
  genvar k;

  // ---------------------------------------------------------------------------
  // ADC capture
  // ---------------------------------------------------------------------------

  reg [39:0] adc_data_capture;
  reg        adc_valid_capture;
  reg        adc_first_capture;
  reg        run_capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_valid_capture <= 1'b0;
      adc_first_capture <= 1'b0;
      run_capture       <= 1'b0;
    end else begin
      adc_valid_capture <= adc_valid;
      adc_first_capture <= adc_first;
      run_capture       <= act_run;
    end
  end

  always @(posedge clk) begin
    adc_data_capture <= adc_data;
  end

  // ---------------------------------------------------------------------------
  // Alignment and slot counters
  // ---------------------------------------------------------------------------

  reg        aligned_flag;
  reg [2:0]  group_count;
  reg [16:0] bin_count;
  reg [3:0]  holdoff;

  wire first_seen = adc_first_capture & adc_valid_capture;
  wire accept     = ~aligned_flag & first_seen & (holdoff == 4'd0);
  wire framing    = aligned_flag & first_seen & (group_count != 3'd0);

  wire [2:0]  group_now   = accept ? 3'd0  : group_count;
  wire [16:0] bin_now     = accept ? 17'd0 : bin_count;
  wire        aligned_now = accept | (aligned_flag & ~framing);
  wire        enabled_now = aligned_now & run_capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_flag <= 1'b0;
      group_count  <= 3'd0;
      bin_count    <= 17'd0;
      holdoff      <= 4'd0;
      framing_evt  <= 1'b0;
    end else begin
      aligned_flag <= aligned_now;
      group_count  <= group_now + 3'd1;
      bin_count    <= bin_now + {16'd0, group_now == 3'd7};
      framing_evt  <= framing;

      // new alignment from the ninth cycle after a framing error
      if (framing)
        holdoff <= 4'd8;
      else if (holdoff != 4'd0)
        holdoff <= holdoff - 4'd1;
    end
  end

  assign aligned = aligned_flag;

  // slot flags
  reg [2:0]  align_group;
  reg [16:0] align_bin;
  reg        align_enabled;
  reg        align_valid;
  reg        align_run;
  reg [39:0] align_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_group   <= 3'd0;
      align_bin     <= 17'd0;
      align_enabled <= 1'b0;
      align_valid   <= 1'b0;
      align_run     <= 1'b0;
    end else begin
      align_group   <= group_now;
      align_bin     <= bin_now;
      align_enabled <= enabled_now;
      align_valid   <= enabled_now & adc_valid_capture;
      align_run     <= run_capture;
    end
  end

  always @(posedge clk) begin
    align_data <= adc_data_capture;
  end

  // ---------------------------------------------------------------------------
  // Pedestal registers, 0x100 + c
  // ---------------------------------------------------------------------------

  wire         pedestal_address = (reg_addr[11:5] == 7'h08);
  wire [319:0] pedestal_all;

  generate
    for (c = 0; c < 32; c = c + 1) begin : channel
      wire      pedestal_clock;
      reg [9:0] pedestal;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  ((reg_wr && pedestal_address && reg_addr[4:0] == c) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pedestal_clock)
      );

      always @(posedge pedestal_clock or negedge rst_n) begin
        if (!rst_n)
          pedestal <= 10'd0;
        else
          pedestal <= reg_wdata[9:0];
      end

      assign pedestal_all[10*c +: 10] = pedestal;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= 16'd0;
    else if (reg_rd && pedestal_address)
      reg_rdata <= {6'd0, pedestal_all[10*reg_addr[4:0] +: 10]};
    else
      reg_rdata <= 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Pedestal subtraction
  // ---------------------------------------------------------------------------

  wire [39:0] group_pedestal = pedestal_all[40*align_group +: 40];
  wire [59:0] difference;

  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire [10:0] lane_difference = {1'b0, align_data[10*j +: 10]}
                                  - {1'b0, group_pedestal[10*j +: 10]};

      assign difference[15*j +: 15] = {{4{lane_difference[10]}}, lane_difference};
    end
  endgenerate

  reg [2:0]  pedestal_group;
  reg        pedestal_valid;
  reg        pedestal_run;
  reg [59:0] pedestal_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal_group <= 3'd0;
      pedestal_valid <= 1'b0;
      pedestal_run   <= 1'b0;
    end else begin
      pedestal_group <= align_group;
      pedestal_valid <= align_valid;
      pedestal_run   <= align_run;
    end
  end

  always @(posedge clk) begin
    pedestal_sample <= difference;
  end

  // bin and enabled ride beside the filter
  reg [18*TAIL_LATENCY+17:0] tag_line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag_line <= {18*TAIL_LATENCY+18{1'b0}};
    else
      tag_line <= {tag_line[18*TAIL_LATENCY-1:0], align_enabled, align_bin};
  end

  // Enabled flags of the five slots that follow the next output slot. At
  // one tail stage the last of them is still in the align stage.
  wire [4:0] ahead_line;

  generate
    for (k = 0; k < 5; k = k + 1) begin : ahead
      if (TAIL_LATENCY - 2 - k >= 0) begin : tag
        assign ahead_line[k] = tag_line[18*(TAIL_LATENCY-2-k)+17];
      end else begin : align
        assign ahead_line[k] = align_enabled;
      end
    end
  endgenerate

  // Registered, so in each cycle it covers the five slots after the one at
  // the slot output.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_ahead <= 1'b0;
    else
      slot_ahead <= &ahead_line;
  end

  // ---------------------------------------------------------------------------
  // Tail cancellation
  // ---------------------------------------------------------------------------

  wire [3*TAIL_STAGES+2:0]   chain_group;
  wire [TAIL_STAGES:0]       chain_valid;
  wire [TAIL_STAGES:0]       chain_run;
  wire [60*TAIL_STAGES+59:0] chain_sample;

  assign chain_group[2:0]   = pedestal_group;
  assign chain_valid[0]     = pedestal_valid;
  assign chain_run[0]       = pedestal_run;
  assign chain_sample[59:0] = pedestal_sample;

  generate
    for (k = 0; k < TAIL_STAGES; k = k + 1) begin : tail
      zsu_tail_stage u_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .zero       (act_zero[10*k +: 10]),
        .pole       (act_pole[10*k +: 10]),
        .in_group   (chain_group[3*k +: 3]),
        .in_valid   (chain_valid[k]),
        .in_run     (chain_run[k]),
        .in_sample  (chain_sample[60*k +: 60]),
        .out_group  (chain_group[3*k+3 +: 3]),
        .out_valid  (chain_valid[k+1]),
        .out_run    (chain_run[k+1]),
        .out_sample (chain_sample[60*k+60 +: 60])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slot output
  // ---------------------------------------------------------------------------

  assign slot_group   = chain_group[3*TAIL_STAGES +: 3];
  assign slot_valid   = chain_valid[TAIL_STAGES];
  assign slot_sample  = chain_sample[60*TAIL_STAGES +: 60];
  assign slot_bin     = tag_line[18*TAIL_LATENCY +: 17];
  assign slot_enabled = tag_line[18*TAIL_LATENCY+17];

  // parameter range
  initial begin
    assert (TAIL_STAGES >= 1 && TAIL_STAGES <= 3);
  end

endmodule
