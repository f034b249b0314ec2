// ===========================================================================
// reset_check_tb.sv : control outputs known through and after reset
// ===========================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_HALF     = 6.25;
  localparam real CFG_HALF      = 12.5;
  localparam int  RESET_CYCLES  = 8;
  localparam int  QUIET_CYCLES  = 400;
  localparam int  LINK_UP_LIMIT = 8;
  localparam int  MAX_REPORTS   = 10;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  reg         core_clk     = 1'b0;
  reg         core_rst_n   = 1'b0;
  reg         cfg_clk      = 1'b0;
  reg         cfg_rst_n    = 1'b0;
  reg  [39:0] adc_data     = '0;
  reg         adc_valid    = 1'b0;
  reg         adc_first    = 1'b0;
  reg  [63:0] raw_in_data  = '0;
  reg         raw_in_valid = 1'b0;
  reg         out_ready    = 1'b1;
  reg  [15:0] config_data  = '0;
  reg         config_valid = 1'b0;
  reg  [15:0] scan_in      = '0;
  reg         scan_en      = 1'b0;
  reg         test_mode    = 1'b0;
  wire [31:0] out_data;
  wire        out_valid;
  wire [63:0] raw_out_data;
  wire        raw_out_valid;
  wire        config_ready;
  wire [15:0] scan_out;

  gubbio_zsu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_first     (adc_first),
    .raw_in_data   (raw_in_data),
    .raw_in_valid  (raw_in_valid),
    .raw_out_data  (raw_out_data),
    .raw_out_valid (raw_out_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .config_data   (config_data),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  bit checking      = 1'b0;
  bit released      = 1'b0;
  int errors        = 0;
  int misses_before = 0;
  int misses_after  = 0;
  int samples       = 0;
  int cfg_cycles    = 0;
  int link_up_cycle = -1;

  task automatic miss();
    errors++;
    if (released)
      misses_after++;
    else
      misses_before++;
  endtask

  task automatic check_outputs(input string when);
    samples++;
    if ($isunknown({out_valid, raw_out_valid, config_ready})) begin
      miss();
      if (errors <= MAX_REPORTS)
        $display("FAIL  %t  %s: out_valid %b  raw_out_valid %b  config_ready %b",
                 $time, when, out_valid, raw_out_valid, config_ready);
    end else if (out_valid || raw_out_valid) begin
      miss();
      if (errors <= MAX_REPORTS)
        $display("FAIL  %t  %s: out_valid %b  raw_out_valid %b, both must stay low",
                 $time, when, out_valid, raw_out_valid);
    end
  endtask

  always @(negedge core_clk)
    if (checking)
      check_outputs(released ? "after reset" : "in reset");

  always @(negedge cfg_clk) begin
    if (checking)
      check_outputs(released ? "after reset" : "in reset");
    if (released) begin
      cfg_cycles++;
      if (link_up_cycle < 0 && config_ready === 1'b1)
        link_up_cycle = cfg_cycles;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Both resets are asserted from time 0 with the clocks stopped, so the
  // first check sees what the asynchronous reset alone has cleared.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #5;
    checking = 1'b1;
    check_outputs("reset asserted, clocks stopped");

    fork
      forever #CORE_HALF core_clk = ~core_clk;
      forever #CFG_HALF cfg_clk = ~cfg_clk;
    join_none

    repeat (RESET_CYCLES) @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    released   = 1'b1;
    check_outputs("at release");

    repeat (QUIET_CYCLES) @(negedge core_clk);
    #1;

    if (link_up_cycle < 0 || link_up_cycle > LINK_UP_LIMIT) begin
      miss();
      $display("FAIL  config_ready rose at cfg_clk cycle %0d after release, limit %0d",
               link_up_cycle, LINK_UP_LIMIT);
    end

    $display("reset check: %0d samples, %0d core_clk cycles after release, config_ready up at cfg_clk cycle %0d",
             samples, QUIET_CYCLES, link_up_cycle);
    $display("reset check: %0d misses in reset, %0d after release", misses_before, misses_after);
    if (errors != 0)
      $fatal(1, "reset check FAILED");
    $display("reset check PASSED");
    $finish;
  end

endmodule
