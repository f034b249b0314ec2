// ===========================================================================
// zsu_keep.v : hit compare, pad ages, keep flags, baseline tracker
// ===========================================================================

module zsu_keep (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // active settings, loaded with act_load
  input  wire        act_load,
  input  wire [4:0]  act_pre,
  input  wire [4:0]  act_post,
  input  wire [3:0]  act_shift,

  // register bus
  input  wire        reg_wr,
  input  wire        reg_rd,
  input  wire [11:0] reg_addr,
  input  wire [15:0] reg_wdata,
  output reg  [15:0] reg_rdata,

  // filtered slot from the input unit, one cycle before the ring address
  input  wire [2:0]  slot_group,
  input  wire        slot_enabled,
  input  wire        slot_ahead,
  input  wire        slot_valid,
  input  wire [59:0] slot_sample,

  // ring read, two cycles after the ring address
  input  wire [59:0] read_sample,
  input  wire [3:0]  read_valid,
  input  wire        read_fresh,
  input  wire        read_next,
  input  wire [16:0] read_bin,

  // assembler
  output reg  [2:0]  asm_group,
  output reg  [16:0] asm_bin,
  output reg  [3:0]  asm_keep,
  output reg  [3:0]  asm_next,
  output reg         asm_usable,
  output reg  [39:0] asm_sample
);

  // Pipeline, in cycles of the slot (N: ring address registers valid)
  //
  //   cycle  work
  //   N-1    select baseline, threshold, mask and stored keep of the group
  //   N      hit compare of the written sample
  //   N+1    wait for the read data
  //   N+2    keep_eff, next_keep, next_usable, out, age update,
  //          baseline difference
  //   N+3    baseline difference shifted
  //   N+4    baseline sum written
  //
  // The hit compare uses the baseline selected in N-1, after the channel's
  // previous step (written N-4) and before its own (written N+4).
  //
  // The group's next read is usable only if the nine slots from the current
  // one up to it are enabled. The flags of the current slot and the five
  // after it ride with the slot from N-1 on, and in N+2 the input unit's
  // flag at the slot input covers the last five.

  genvar c;
  genvar g;
  genvar j;

  // ---------------------------------------------------------------------------
  // Threshold and mask registers, 0x140 + c and 0x180 + c
  // ---------------------------------------------------------------------------

  wire threshold_address = (reg_addr[11:5] == 7'h0A);
  wire mask_address      = (reg_addr[11:5] == 7'h0C);

  wire [319:0] threshold_all;
  wire [31:0]  mask_all;
  wire         mask_clock;

  zsu_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  ((reg_wr && mask_address) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (mask_clock)
  );

  generate
    for (c = 0; c < 32; c = c + 1) begin : channel
      wire      threshold_clock;
      reg [9:0] threshold;
      reg       mask;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  ((reg_wr && threshold_address && reg_addr[4:0] == c) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (threshold_clock)
      );

      always @(posedge threshold_clock or negedge rst_n) begin
        if (!rst_n)
          threshold <= 10'h3FF;
        else
          threshold <= reg_wdata[9:0];
      end

      always @(posedge mask_clock or negedge rst_n) begin
        if (!rst_n)
          mask <= 1'b0;
        else if (reg_addr[4:0] == c)
          mask <= reg_wdata[0];
      end

      assign threshold_all[10*c +: 10] = threshold;
      assign mask_all[c]               = mask;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= 16'd0;
    else if (reg_rd && threshold_address)
      reg_rdata <= {6'd0, threshold_all[10*reg_addr[4:0] +: 10]};
    else if (reg_rd && mask_address)
      reg_rdata <= {15'd0, mask_all[reg_addr[4:0]]};
    else
      reg_rdata <= 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Per-channel state
  // ---------------------------------------------------------------------------

  wire [735:0] baseline_all;       // bl[c], 15.8 signed, at [23c+22:23c]
  reg  [31:0]  stored_keep;        // next_keep of each channel's last slot

  // ---------------------------------------------------------------------------
  // Cycle N-1: group select
  // ---------------------------------------------------------------------------

  reg [2:0]  issue_group;
  reg        issue_enabled;
  reg        issue_ahead;
  reg        issue_valid;
  reg [3:0]  issue_mask;
  reg [3:0]  issue_keep;
  reg [59:0] issue_sample;
  reg [39:0] issue_threshold;
  reg [91:0] issue_baseline;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_group   <= 3'd0;
      issue_enabled <= 1'b0;
      issue_ahead   <= 1'b0;
      issue_valid   <= 1'b0;
      issue_mask    <= 4'd0;
      issue_keep    <= 4'd0;
    end else begin
      issue_group   <= slot_group;
      issue_enabled <= slot_enabled;
      issue_ahead   <= slot_enabled & slot_ahead;
      issue_valid   <= slot_valid;
      issue_mask    <= mask_all[4*slot_group +: 4];
      issue_keep    <= stored_keep[4*slot_group +: 4];
    end
  end

  always @(posedge clk) begin
    issue_sample    <= slot_sample;
    issue_threshold <= threshold_all[40*slot_group +: 40];
    issue_baseline  <= baseline_all[92*slot_group +: 92];
  end

  // ---------------------------------------------------------------------------
  // Cycle N: hit compare
  // ---------------------------------------------------------------------------

  wire [3:0] hit;

  generate
    for (j = 0; j < 4; j = j + 1) begin : compare
      wire signed [17:0] sample    = $signed(issue_sample[15*j +: 15]);
      wire signed [17:0] baseline  = $signed(issue_baseline[23*j+8 +: 15]);
      wire signed [17:0] threshold = $signed({8'd0, issue_threshold[10*j +: 10]});

      // s - B > thr, as s - B - thr - 1 >= 0
      wire signed [17:0] margin = sample - baseline - threshold - 18'sd1;

      assign hit[j] = issue_valid & ~issue_mask[j] & ~margin[17];
    end
  endgenerate

  reg [2:0]  compare_group;
  reg        compare_enabled;
  reg        compare_ahead;
  reg [3:0]  compare_hit;
  reg [3:0]  compare_keep;
  reg [91:0] compare_baseline;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_group   <= 3'd0;
      compare_enabled <= 1'b0;
      compare_ahead   <= 1'b0;
      compare_hit     <= 4'd0;
      compare_keep    <= 4'd0;
    end else begin
      compare_group   <= issue_group;
      compare_enabled <= issue_enabled;
      compare_ahead   <= issue_ahead;
      compare_hit     <= hit;
      compare_keep    <= issue_keep;
    end
  end

  always @(posedge clk) begin
    compare_baseline <= issue_baseline;
  end

  // ---------------------------------------------------------------------------
  // Cycle N+1: wait for the ring read
  // ---------------------------------------------------------------------------

  reg [2:0]  read_group;
  reg        read_enabled;
  reg        read_ahead;
  reg [3:0]  read_hit;
  reg [3:0]  read_keep;
  reg [91:0] read_baseline;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group   <= 3'd0;
      read_enabled <= 1'b0;
      read_ahead   <= 1'b0;
      read_hit     <= 4'd0;
      read_keep    <= 4'd0;
    end else begin
      read_group   <= compare_group;
      read_enabled <= compare_enabled;
      read_ahead   <= compare_ahead;
      read_hit     <= compare_hit;
      read_keep    <= compare_keep;
    end
  end

  always @(posedge clk) begin
    read_baseline <= compare_baseline;
  end

  // ---------------------------------------------------------------------------
  // Cycle N+2: pad ages
  // ---------------------------------------------------------------------------

  reg [5:0] window;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window <= 6'd0;
    else
      window <= {1'b0, act_pre} + {1'b0, act_post};
  end

  wire [31:0] hit_now;
  wire [31:0] near;
  reg  [31:0] bin_hit;
  wire        bin_end = (read_group == 3'd7);
  wire        age_clock;

  // The ages change only at the end of a bin
  zsu_clock_gate u_age_gate (
    .clk     (clk),
    .enable  (bin_end | ~rst_n),
    .scan_en (scan_en),
    .gclk    (age_clock)
  );

  generate
    for (c = 0; c < 32; c = c + 1) begin : pad
      reg  [5:0] age;
      wire [5:0] age_step = (age == 6'd63) ? 6'd63 : age + 6'd1;

      assign hit_now[c] = read_hit[c % 4] & (read_group == c / 4);
      assign near[c]    = (age <= window);

      always @(posedge age_clock or negedge rst_n) begin
        if (!rst_n)
          age <= 6'd63;
        else
          age <= (bin_hit[c] | hit_now[c]) ? 6'd0 : age_step;
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin_hit <= 32'd0;
    else if (bin_end)
      bin_hit <= 32'd0;
    else
      bin_hit <= bin_hit | hit_now;
  end

  // ---------------------------------------------------------------------------
  // Cycle N+2: keep flags
  // ---------------------------------------------------------------------------

  // pads -1 and 32 do not exist
  wire [33:0] near_padded = {1'b0, near, 1'b0};
  wire [5:0]  near_group  = near_padded[4*read_group +: 6];

  wire [3:0] usable;
  wire [3:0] next_keep;
  wire [3:0] keep_effective;
  wire [3:0] update;

  generate
    for (j = 0; j < 4; j = j + 1) begin : flag
      assign usable[j]         = read_valid[j] & read_fresh & read_enabled;
      assign next_keep[j]      = |near_group[j +: 3];
      assign keep_effective[j] = usable[j] & read_keep[j];
      assign update[j]         = usable[j] & ~read_keep[j];
    end
  endgenerate

  // one flag for the four lanes, which share the slot valid flag
  wire next_usable = read_next & read_ahead & slot_ahead;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stored_keep <= 32'd0;
    else
      stored_keep <= (stored_keep & ~(32'hF << 4*read_group)) | ({28'd0, next_keep} << 4*read_group);
  end

  // Each read must be as usable as predicted at the group's read eight
  // cycles earlier. Alignment restarts the group count, which is harmless
  // because the slots before it are not enabled.
  reg [7:0]  check_seen;
  reg [23:0] check_group;
  reg [7:0]  check_usable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_seen <= 8'd0;
    else
      check_seen <= {check_seen[6:0], 1'b1};
  end

  always @(posedge clk) begin
    check_group  <= {check_group[20:0], read_group};
    check_usable <= {check_usable[6:0], next_usable};
  end

  always @(posedge clk) begin
    if (rst_n && check_seen[7] && check_group[23:21] == read_group)
      assert (usable == {4{check_usable[7]}});
  end

  // ---------------------------------------------------------------------------
  // Cycle N+2: tracker output and baseline difference
  // ---------------------------------------------------------------------------

  wire [39:0] clipped;
  wire [95:0] delta;

  generate
    for (j = 0; j < 4; j = j + 1) begin : track
      wire signed [15:0] sample     = $signed(read_sample[15*j +: 15]);
      wire signed [15:0] baseline   = $signed(read_baseline[23*j+8 +: 15]);
      wire signed [15:0] difference = sample - baseline;

      assign clipped[10*j +: 10] = difference[15]                 ? 10'd0    :
                                   (difference[14:10] != 5'd0)    ? 10'h3FF  :
                                                                    difference[9:0];

      // (s <<< 8) - bl
      wire signed [23:0] scaled = $signed({read_sample[15*j +: 15], 8'd0});

      assign delta[24*j +: 24] = scaled - $signed(read_baseline[23*j +: 23]);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_group  <= 3'd0;
      asm_bin    <= 17'd0;
      asm_keep   <= 4'd0;
      asm_next   <= 4'd0;
      asm_usable <= 1'b0;
      asm_sample <= 40'd0;
    end else begin
      asm_group  <= read_group;
      asm_bin    <= read_bin;
      asm_keep   <= keep_effective;
      asm_next   <= next_keep;
      asm_usable <= next_usable;
      asm_sample <= clipped;
    end
  end

  reg [2:0]  shift_group;
  reg [3:0]  shift_update;
  reg [3:0]  shift_keep;
  reg [95:0] shift_delta;
  reg [91:0] shift_baseline;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_group  <= 3'd0;
      shift_update <= 4'd0;
      shift_keep   <= 4'd0;
    end else begin
      shift_group  <= read_group;
      shift_update <= update;
      shift_keep   <= keep_effective;
    end
  end

  always @(posedge clk) begin
    shift_delta    <= delta;
    shift_baseline <= read_baseline;
  end

  // ---------------------------------------------------------------------------
  // Cycle N+3: shift
  // ---------------------------------------------------------------------------

  reg [2:0]  sum_group;
  reg [3:0]  sum_update;
  reg [3:0]  sum_keep;
  reg [95:0] sum_step;
  reg [91:0] sum_baseline;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_group  <= 3'd0;
      sum_update <= 4'd0;
      sum_keep   <= 4'd0;
    end else begin
      sum_group  <= shift_group;
      sum_update <= shift_update;
      sum_keep   <= shift_keep;
    end
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : shifter
      wire signed [23:0] lane_delta = shift_delta[24*j +: 24];

      always @(posedge clk) begin
        sum_step[24*j +: 24] <= lane_delta >>> act_shift;
      end
    end
  endgenerate

  always @(posedge clk) begin
    sum_baseline <= shift_baseline;
  end

  // ---------------------------------------------------------------------------
  // Cycle N+4: baseline write, one clock gate per group
  // ---------------------------------------------------------------------------

  wire [91:0] baseline_write;

  generate
    for (j = 0; j < 4; j = j + 1) begin : step
      wire [22:0] old_value = sum_baseline[23*j +: 23];
      wire [23:0] new_value = {old_value[22], old_value} + sum_step[24*j +: 24];

      assign baseline_write[23*j +: 23] = sum_update[j] ? new_value[22:0] : old_value;

      // a kept sample leaves its channel's baseline unchanged
      always @(posedge clk) begin
        if (rst_n && sum_keep[j])
          assert (baseline_write[23*j +: 23] == old_value);
      end
    end
  endgenerate

  // Every run period starts its baselines from 0, at the edge at which the
  // active copies load. The drain has emptied the pipeline by then, so no
  // write of the old period is lost.
  generate
    for (g = 0; g < 8; g = g + 1) begin : group
      wire       write = (sum_group == g) & (|sum_update);
      wire       group_clock;
      reg [91:0] baseline;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (write | act_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (group_clock)
      );

      always @(posedge group_clock or negedge rst_n) begin
        if (!rst_n)
          baseline <= 92'd0;
        else if (act_load)
          baseline <= 92'd0;
        else
          baseline <= baseline_write;
      end

      assign baseline_all[92*g +: 92] = baseline;
    end
  endgenerate

endmodule
