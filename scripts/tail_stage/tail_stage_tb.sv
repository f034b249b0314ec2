// ===========================================================================
// tail_stage_tb.sv : tail stage against its filter equation
// ===========================================================================

`timescale 1ns/1ps

module tail_stage_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [9:0]  zero = 10'd0;
  reg  [9:0]  pole = 10'd0;
  reg  [2:0]  in_group = 3'd0;
  reg         in_valid = 1'b0;
  reg         in_run = 1'b0;
  reg  [59:0] in_sample = 60'd0;
  wire [2:0]  out_group;
  wire        out_valid;
  wire        out_run;
  wire [59:0] out_sample;

  zsu_tail_stage dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .zero       (zero),
    .pole       (pole),
    .in_group   (in_group),
    .in_valid   (in_valid),
    .in_run     (in_run),
    .in_sample  (in_sample),
    .out_group  (out_group),
    .out_valid  (out_valid),
    .out_run    (out_run),
    .out_sample (out_sample)
  );

  always #5 clk = ~clk;

  localparam LATENCY = 5;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  longint previous_input  [0:7][0:3];
  longint previous_output [0:7][0:3];
  reg     run_line [1:4];

  reg [2:0]  expect_group  [0:LATENCY-1];
  reg        expect_valid  [0:LATENCY-1];
  reg        expect_run    [0:LATENCY-1];
  reg [59:0] expect_sample [0:LATENCY-1];

  function automatic longint filter(longint u, longint u_last, longint y_last,
                                    longint a, longint z);
    longint acc;
    longint y;
    acc = a * y_last - z * u_last + 512;
    y   = u + (acc >>> 10);
    if (y > 16383)
      y = 16383;
    if (y < -16384)
      y = -16384;
    return y;
  endfunction

  function automatic longint signed15(reg [14:0] value);
    return longint'($signed(value));
  endfunction

  // samples and coefficients, a quarter of them at the extremes
  function automatic [14:0] pick_sample();
    case ($urandom % 8)
      0:       return 15'h4000;
      1:       return 15'h3FFF;
      default: return $urandom;
    endcase
  endfunction

  function automatic [9:0] pick_coefficient();
    case ($urandom % 4)
      0:       return 10'h3FF;
      1:       return 10'h000;
      default: return $urandom;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------

  longint cycles;
  longint checked;
  longint saturated;
  longint errors;
  longint total;
  integer run_left;
  integer slot;
  integer lane;
  longint u;
  longint y;
  reg     cleared;

  initial begin
    if (!$value$plusargs("cycles=%d", total))
      total = 1000000;
    cycles    = 0;
    checked   = 0;
    saturated = 0;
    errors    = 0;
    run_left  = 0;
    for (slot = 0; slot < 8; slot = slot + 1)
      for (lane = 0; lane < 4; lane = lane + 1) begin
        previous_input[slot][lane]  = 0;
        previous_output[slot][lane] = 0;
      end
    for (slot = 1; slot <= 4; slot = slot + 1)
      run_line[slot] = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (cycles < total) begin
      @(negedge clk);

      // outputs of the slot driven LATENCY cycles ago
      if (cycles >= LATENCY) begin
        slot = cycles % LATENCY;
        if ({out_group, out_valid, out_run} !== {expect_group[slot], expect_valid[slot], expect_run[slot]}
            || (out_valid && out_sample !== expect_sample[slot])) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("tail stage: cycle %0d, group %0d valid %b run %b sample %h, expected %0d %b %b %h",
                     cycles, out_group, out_valid, out_run, out_sample,
                     expect_group[slot], expect_valid[slot], expect_run[slot], expect_sample[slot]);
        end else if (out_valid) begin
          checked = checked + 1;
        end
      end

      // Run periods of random length. The coefficients change only in
      // slots with run enable low, as their active copies do.
      if (run_left > 0) begin
        run_left = run_left - 1;
        in_run   = 1'b1;
      end else begin
        in_run = 1'b0;
        if ($urandom % 8 == 0) begin
          zero = pick_coefficient();
          pole = pick_coefficient();
        end
        if ($urandom % 16 == 0)
          run_left = 20 + $urandom % 2000;
      end
      in_group  = in_group + 3'd1;
      in_valid  = in_run && ($urandom % 8 != 0);
      in_sample = {pick_sample(), pick_sample(), pick_sample(), pick_sample()};

      // A slot with run enable low clears every group, and the slots
      // behind it within the pipeline read zero state.
      cleared = ~run_line[1] | ~run_line[2] | ~run_line[3] | ~run_line[4];
      slot    = cycles % LATENCY;
      expect_group[slot]  = in_group;
      expect_valid[slot]  = in_valid;
      expect_run[slot]    = in_run;
      expect_sample[slot] = 60'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        u = signed15(in_sample[15*lane +: 15]);
        if (cleared)
          y = filter(u, 0, 0, pole, zero);
        else
          y = filter(u, previous_input[in_group][lane], previous_output[in_group][lane], pole, zero);
        expect_sample[slot][15*lane +: 15] = y[14:0];
        if (in_valid && (y == 16383 || y == -16384))
          saturated = saturated + 1;
        if (in_valid) begin
          previous_input[in_group][lane]  = u;
          previous_output[in_group][lane] = y;
        end
      end
      if (!in_run)
        for (slot = 0; slot < 8; slot = slot + 1)
          for (lane = 0; lane < 4; lane = lane + 1) begin
            previous_input[slot][lane]  = 0;
            previous_output[slot][lane] = 0;
          end
      run_line[4] = run_line[3];
      run_line[3] = run_line[2];
      run_line[2] = run_line[1];
      run_line[1] = in_run;

      cycles = cycles + 1;
    end

    $display("tail stage: %0d cycles, %0d valid slots checked, %0d saturated samples, %0d errors",
             cycles, checked, saturated, errors);
    if (errors == 0 && checked > 0 && saturated > 0)
      $display("tail stage check PASSED");
    else
      $display("tail stage check FAILED");
    $finish;
  end

endmodule
