// ===========================================================================
// zsu_keep_baseline_tb.sv : keep unit against its baseline and keep rules
// ===========================================================================

`timescale 1ns / 1ps

module zsu_keep_baseline_tb;

  localparam int CHANNELS      = 32;
  localparam int DEPTH         = 16;
  localparam int RANDOM_CYCLES = 60000;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  reg         clk          = 1'b0;
  reg         rst_n        = 1'b0;
  reg         act_load     = 1'b0;
  reg  [4:0]  act_pre      = 5'd0;
  reg  [4:0]  act_post     = 5'd0;
  reg  [3:0]  act_shift    = 4'd0;
  reg         reg_wr       = 1'b0;
  reg         reg_rd       = 1'b0;
  reg  [11:0] reg_addr     = 12'd0;
  reg  [15:0] reg_wdata    = 16'd0;
  wire [15:0] reg_rdata;
  reg  [2:0]  slot_group   = 3'd0;
  reg         slot_enabled = 1'b0;
  reg         slot_ahead   = 1'b0;
  reg         slot_valid   = 1'b0;
  reg  [59:0] slot_sample  = 60'd0;
  reg  [59:0] read_sample  = 60'd0;
  reg  [3:0]  read_valid   = 4'd0;
  reg         read_fresh   = 1'b0;
  reg         read_next    = 1'b0;
  reg  [16:0] read_bin     = 17'd0;
  wire [2:0]  asm_group;
  wire [16:0] asm_bin;
  wire [3:0]  asm_keep;
  wire [3:0]  asm_next;
  wire        asm_usable;
  wire [39:0] asm_sample;

  zsu_keep u_keep (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .act_load     (act_load),
    .act_pre      (act_pre),
    .act_post     (act_post),
    .act_shift    (act_shift),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .slot_group   (slot_group),
    .slot_enabled (slot_enabled),
    .slot_ahead   (slot_ahead),
    .slot_valid   (slot_valid),
    .slot_sample  (slot_sample),
    .read_sample  (read_sample),
    .read_valid   (read_valid),
    .read_fresh   (read_fresh),
    .read_next    (read_next),
    .read_bin     (read_bin),
    .asm_group    (asm_group),
    .asm_bin      (asm_bin),
    .asm_keep     (asm_keep),
    .asm_next     (asm_next),
    .asm_usable   (asm_usable),
    .asm_sample   (asm_sample)
  );

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Reference state
  // -------------------------------------------------------------------------

  int baseline [CHANNELS];
  int age      [CHANNELS];
  bit bin_hit  [CHANNELS];
  bit stored   [CHANNELS];
  int threshold[CHANNELS];
  bit mask     [CHANNELS];

  // inputs of each cycle, by cycle modulo DEPTH
  bit [2:0]  log_group   [DEPTH];
  bit        log_enabled [DEPTH];
  bit        log_ahead   [DEPTH];
  bit        log_valid   [DEPTH];
  bit [59:0] log_slot    [DEPTH];
  bit [59:0] log_read    [DEPTH];
  bit [3:0]  log_lanes   [DEPTH];
  bit        log_fresh   [DEPTH];
  bit        log_next    [DEPTH];
  bit [16:0] log_bin     [DEPTH];
  bit [3:0]  log_shift   [DEPTH];
  bit        log_load    [DEPTH];
  int        log_window  [DEPTH];

  longint cycle   = 0;
  int     errors  = 0;
  int     checked = 0;

  // updates of one lane alone that moved its integer baseline
  int alone[8][4];

  function automatic int signed15(bit [14:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clip(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Slot of cycle n, judged in cycle n + 4
  // -------------------------------------------------------------------------

  // The slot enters in cycle n, its ring read in n + 3, and its outputs
  // show in n + 4, the cycle whose shift its step takes. The baseline that
  // it reads has the steps of slots up to n - 4 applied, which include the
  // channel's previous step.
  task automatic judge(longint n);
    int        entry;
    int        read_entry;
    bit [2:0]  group;
    bit [3:0]  expect_keep;
    bit [3:0]  expect_next;
    bit [3:0]  update;
    bit [39:0] expect_sample;
    bit        expect_usable;
    bit        usable;
    bit        hit[4];
    bit        near[-1:CHANNELS];
    int        channel;
    int        sample;
    int        previous;

    entry      = int'(n % DEPTH);
    read_entry = int'((n + 3) % DEPTH);
    group      = log_group[entry];

    // a load clears every baseline after the slot that entered with it
    if (n > 0 && log_load[(n - 1) % DEPTH])
      for (int pad = 0; pad < CHANNELS; pad++)
        baseline[pad] = 0;

    // hit compare
    for (int lane = 0; lane < 4; lane++) begin
      channel   = 4 * group + lane;
      sample    = signed15(log_slot[entry][15 * lane +: 15]);
      hit[lane] = log_valid[entry] && !mask[channel] &&
                  sample - (baseline[channel] >>> 8) > threshold[channel];
    end

    // keep flags from the ages of completed bins
    near[-1]       = 1'b0;
    near[CHANNELS] = 1'b0;
    for (int pad = 0; pad < CHANNELS; pad++)
      near[pad] = age[pad] <= log_window[(n + 2) % DEPTH];
    usable = log_lanes[read_entry] == 4'hF && log_fresh[read_entry] && log_enabled[entry];
    for (int lane = 0; lane < 4; lane++) begin
      channel           = 4 * group + lane;
      expect_next[lane] = near[channel - 1] | near[channel] | near[channel + 1];
      expect_keep[lane] = usable & stored[channel];
      update[lane]      = usable & ~stored[channel];
      stored[channel]   = expect_next[lane];
    end
    expect_usable = log_next[read_entry] && log_enabled[entry] && log_ahead[entry] &&
                    log_ahead[read_entry];

    // tracker output, then the step
    for (int lane = 0; lane < 4; lane++) begin
      channel = 4 * group + lane;
      sample  = signed15(log_read[read_entry][15 * lane +: 15]);
      expect_sample[10 * lane +: 10] = 10'(clip(sample - (baseline[channel] >>> 8)));
      if (update[lane]) begin
        previous           = baseline[channel] >>> 8;
        baseline[channel] += ((sample <<< 8) - baseline[channel]) >>> log_shift[(n + 4) % DEPTH];
        if (update == 4'b1 << lane && baseline[channel] >>> 8 != previous)
          alone[group][lane]++;
      end
    end

    // ages advance after the slot of group 7
    for (int lane = 0; lane < 4; lane++)
      if (hit[lane])
        bin_hit[4 * group + lane] = 1'b1;
    if (group == 3'd7)
      for (int pad = 0; pad < CHANNELS; pad++) begin
        age[pad]     = bin_hit[pad] ? 0 : (age[pad] == 63 ? 63 : age[pad] + 1);
        bin_hit[pad] = 1'b0;
      end

    if (asm_group !== group || asm_bin !== log_bin[read_entry] || asm_keep !== expect_keep ||
        asm_next !== expect_next || asm_usable !== expect_usable || asm_sample !== expect_sample) begin
      errors++;
      if (errors <= 10)
        $display("keep unit: slot %0d, group %0d bin %0d keep %b next %b usable %b sample %h, expected %0d %0d %b %b %b %h",
                 n, asm_group, asm_bin, asm_keep, asm_next, asm_usable, asm_sample,
                 group, log_bin[read_entry], expect_keep, expect_next, expect_usable, expect_sample);
    end
    checked++;
  endtask

  // -------------------------------------------------------------------------
  // Enabled flags
  // -------------------------------------------------------------------------

  // Flags are planned a few cycles ahead, because slot_ahead covers the five
  // slots after its own. ENABLE_RANDOM gives run periods with short gaps.
  localparam int ENABLE_OFF    = 0;
  localparam int ENABLE_ON     = 1;
  localparam int ENABLE_RANDOM = 2;

  int     enable_mode = ENABLE_ON;
  bit     plan[64];
  longint planned     = -1;
  int     gap_left    = 0;

  function automatic bit enabled_at(longint k);
    if (k < 0)
      return 1'b0;
    while (planned < k) begin
      planned++;
      if (enable_mode == ENABLE_RANDOM && gap_left == 0 && $urandom % 150 == 0)
        gap_left = 1 + $urandom % 12;
      plan[planned % 64] = enable_mode == ENABLE_ON ||
                           (enable_mode == ENABLE_RANDOM && gap_left == 0);
      if (gap_left > 0)
        gap_left--;
    end
    return plan[k % 64];
  endfunction

  // -------------------------------------------------------------------------
  // One cycle
  // -------------------------------------------------------------------------

  // Drives slot n and the ring read of slot n - 3 at the falling edge, then
  // judges slot n - 4. The read must be exactly as usable as predicted for
  // the group eight slots before, because the unit asserts it. Its lanes
  // share one valid flag, as the ring writes them.
  task automatic drive(bit valid, bit [59:0] sample, bit [59:0] read, int next_percent);
    int     entry;
    longint slot;
    bit     predicted;
    bit     ahead;

    entry = int'(cycle % DEPTH);
    slot  = cycle - 3;

    ahead = 1'b1;
    for (int k = 1; k <= 5; k++)
      ahead &= enabled_at(cycle + k);

    predicted = slot >= 8 && log_next[(slot - 5) % DEPTH];
    for (longint k = slot - 8; k <= slot; k++)
      predicted &= enabled_at(k);

    slot_group   = 3'(cycle);
    slot_enabled = enabled_at(cycle);
    slot_ahead   = ahead;
    slot_valid   = valid;
    slot_sample  = sample;
    read_sample  = read;
    read_next    = $urandom % 100 < next_percent;
    read_bin     = 17'($urandom);
    if (predicted) begin
      read_valid = 4'hF;
      read_fresh = 1'b1;
    end else if (enabled_at(slot)) begin
      read_valid = $urandom % 2 ? 4'hF : 4'h0;
      read_fresh = read_valid == 4'h0 ? $urandom % 2 : 1'b0;
    end else begin
      read_valid = $urandom % 2 ? 4'hF : 4'h0;
      read_fresh = $urandom % 2;
    end

    log_group[entry]   = slot_group;
    log_enabled[entry] = slot_enabled;
    log_ahead[entry]   = slot_ahead;
    log_valid[entry]   = slot_valid;
    log_slot[entry]    = slot_sample;
    log_read[entry]    = read_sample;
    log_lanes[entry]   = read_valid;
    log_fresh[entry]   = read_fresh;
    log_next[entry]    = read_next;
    log_bin[entry]     = read_bin;
    log_shift[entry]   = act_shift;
    log_load[entry]    = act_load;
    log_window[entry]  = act_pre + act_post;

    if (cycle >= 4)
      judge(cycle - 4);
    cycle++;
    @(negedge clk);
  endtask

  task automatic idle();
    drive(1'b0, 60'd0, 60'd0, 50);
  endtask

  // Register writes take an idle cycle, so no slot in flight compares
  // against a changing threshold.
  task automatic write_register(int address, int data);
    reg_wr    = 1'b1;
    reg_addr  = 12'(address);
    reg_wdata = 16'(data);
    idle();
    reg_wr = 1'b0;
    if (address >= 'h140 && address < 'h160)
      threshold[address - 'h140] = data & 'h3FF;
    if (address >= 'h180 && address < 'h1A0)
      mask[address - 'h180] = data & 1;
  endtask

  // -------------------------------------------------------------------------
  // Samples
  // -------------------------------------------------------------------------

  // Samples above the baseline of the group by offset to offset + spread,
  // so that the tracker output is not clipped and a lost step shows in it
  function automatic bit [59:0] above_baseline(bit [2:0] group, int offset, int spread);
    bit [59:0] value;
    int        level;
    for (int lane = 0; lane < 4; lane++) begin
      level = (baseline[4 * group + lane] >>> 8) + offset + int'($urandom % spread);
      if (level > 16383)
        level = 16383;
      value[15 * lane +: 15] = 15'(level);
    end
    return value;
  endfunction

  // Reads that pull every baseline back towards 2000, to avoid saturating
  // it in long runs at a small shift
  function automatic bit [59:0] read_around(bit [2:0] group);
    bit [59:0] value;
    int        level;
    for (int lane = 0; lane < 4; lane++) begin
      level = baseline[4 * group + lane] >>> 8;
      level = level + (2000 - level) / 4 + int'($urandom % 1200) - 300;
      value[15 * lane +: 15] = 15'(level);
    end
    return value;
  endfunction

  function automatic bit [59:0] any_sample();
    bit [59:0] value;
    for (int lane = 0; lane < 4; lane++)
      case ($urandom % 8)
        0:       value[15 * lane +: 15] = 15'h4000;
        1:       value[15 * lane +: 15] = 15'h3FFF;
        default: value[15 * lane +: 15] = 15'(signed15(15'($urandom)) / 8);
      endcase
    return value;
  endfunction

  function automatic bit [2:0] read_group();
    return 3'(cycle - 3);
  endfunction

  // Pads to hit so that lane j of group g is the only lane not kept. Lane 1
  // of group 0 and lane 2 of group 7 cannot be alone, because pads -1 and
  // 32 do not exist.
  function automatic bit [31:0] pads_beside(int group, int lane);
    case (lane)
      0:       return 32'b1 << (4 * group + 2);
      1:       return group == 0 ? 32'd0 : (32'b1 << (4 * group - 1)) | (32'b1 << (4 * group + 3));
      2:       return group == 7 ? 32'd0 : (32'b1 << (4 * group)) | (32'b1 << (4 * group + 4));
      default: return 32'b1 << (4 * group + 1);
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int        seed  = 1;
  int        loads = 0;
  int        missing;
  bit [31:0] pads;
  bit [59:0] sample;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      baseline[channel]  = 0;
      age[channel]       = 63;
      bin_hit[channel]   = 1'b0;
      stored[channel]    = 1'b0;
      threshold[channel] = 'h3FF;
      mask[channel]      = 1'b0;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      log_next[entry] = 1'b0;
      log_load[entry] = 1'b0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Lone lanes. Hits in bin b keep the other three lanes in bin b + 2,
    // and the reads after it show the step of the lane left.
    act_shift = 4'd4;
    for (int channel = 0; channel < CHANNELS; channel++)
      write_register('h140 + channel, 100);
    while (cycle % 8 != 0)
      idle();
    for (int group = 0; group < 8; group++)
      for (int lane = 0; lane < 4; lane++) begin
        pads = pads_beside(group, lane);
        for (int slot = 0; slot < 32; slot++) begin
          sample = above_baseline(3'(cycle), 0, 50);
          if (slot < 8)
            for (int j = 0; j < 4; j++)
              if (pads[4 * (slot % 8) + j])
                sample[15 * j +: 15] += 15'd500;
          drive(1'b1, sample, above_baseline(read_group(), 100, 400), 100);
        end
      end

    // Random runs, with settings changed while no slot is enabled
    for (int run = 0; run < 12; run++) begin
      enable_mode = ENABLE_OFF;
      repeat (16)
        idle();
      act_pre  = 5'($urandom % 8);
      act_post = 5'($urandom % 8);
      for (int channel = 0; channel < CHANNELS; channel++)
        if ($urandom % 3 == 0)
          write_register('h140 + channel, 20 + $urandom % 400);
      write_register('h180 + $urandom % CHANNELS, $urandom % 2);
      if (run % 2 == 1) begin
        act_load = 1'b1;
        idle();
        act_load = 1'b0;
        loads++;
      end
      repeat (4)
        idle();
      enable_mode = ENABLE_RANDOM;
      for (int slot = 0; slot < RANDOM_CYCLES / 12; slot++) begin
        if (slot % 500 == 0)
          act_shift = 4'($urandom % 16);
        drive($urandom % 8 != 0,
              $urandom % 8 == 0 ? any_sample() : above_baseline(3'(cycle), 0, 700),
              $urandom % 8 == 0 ? any_sample() : read_around(read_group()),
              94);
      end
    end
    enable_mode = ENABLE_OFF;
    repeat (8)
      idle();

    missing = 0;
    for (int group = 0; group < 8; group++)
      for (int lane = 0; lane < 4; lane++)
        if (alone[group][lane] == 0 && pads_beside(group, lane) != 0) begin
          missing++;
          $display("keep unit: lane %0d of group %0d was never updated alone", lane, group);
        end
    $display("keep unit: %0d slots checked, %0d updates of lane 3 alone in group 1, %0d baseline loads, %0d errors",
             checked, alone[1][3], loads, errors);
    if (errors == 0 && missing == 0 && checked > RANDOM_CYCLES)
      $display("keep baseline check PASSED");
    else
      $display("keep baseline check FAILED");
    $finish;
  end

endmodule
