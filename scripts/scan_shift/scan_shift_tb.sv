// ===========================================================================
// scan_shift_tb.sv : scan shift through every chain at 25 MHz
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  BODY        = 64;
  localparam real HALF_PERIOD = 20.0;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  reg         shift_clk = 1'b0;
  reg  [15:0] scan_in   = '0;
  wire [31:0] out_data;
  wire        out_valid;
  wire [63:0] raw_out_data;
  wire        raw_out_valid;
  wire        config_ready;
  wire [15:0] scan_out;

  // Both clocks run at the shift clock, and both resets stay released
  // because test mode takes the raw reset inputs past the synchronizers.
  gubbio_zsu dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (shift_clk),
    .cfg_rst_n     (1'b1),
    .adc_data      (40'd0),
    .adc_valid     (1'b0),
    .adc_first     (1'b0),
    .raw_in_data   (64'd0),
    .raw_in_valid  (1'b0),
    .raw_out_data  (raw_out_data),
    .raw_out_valid (raw_out_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .config_data   (16'd0),
    .config_valid  (1'b0),
    .config_ready  (config_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // Each chain gets a length marker (11001010), a one walking to the
  // chain's own position in 16 bits, a zero doing the same, and then an
  // LFSR sequence seeded by the chain, so an off-by-one length, a swapped
  // chain or a stuck bit each show as a miss.
  int length [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + BODY];
  int total;

  task automatic build_streams();
    bit [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain);
      for (int index = 0; index < total; index++) begin
        if (index < 8)
          stream[chain][index] = 8'b0101_0011 >> index;
        else if (index < 24)
          stream[chain][index] = (index - 8 == chain);
        else if (index < 40)
          stream[chain][index] = (index - 24 != chain);
        else begin
          stream[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Lengths
  // -------------------------------------------------------------------------

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "scan shift: no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d", chain, value) != 2 || chain != line)
        $fatal(1, "scan shift: %s line %0d is not chain %0d", path, line + 1, line);
      if (value < 1 || value > MAX_LENGTH)
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, value);
      length[chain] = value;
    end
    $fclose(file);
  endtask

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  int compared [CHAINS];
  int misses   [CHAINS];
  int first    [CHAINS];
  bit expected [CHAINS];
  reg seen     [CHAINS];

  initial begin
    int longest;
    int failed;

    read_lengths();
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    total = longest + BODY;
    build_streams();
    foreach (misses[chain])
      first[chain] = -1;

    #10;

    // scan_out before the rising edge of cycle k holds the bit that
    // entered at cycle k minus the chain's length
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
            if (misses[chain] == 0) begin
              first[chain]    = cycle;
              expected[chain] = stream[chain][cycle - length[chain]];
              seen[chain]     = scan_out[chain];
            end
            misses[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end

    // Report
    failed = 0;
    $display("%-6s %7s %9s %7s  %s", "chain", "length", "compared", "misses", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && compared[chain] >= BODY)
        $display("%-6d %7d %9d %7d  PASS", chain, length[chain], compared[chain], 0);
      else begin
        failed++;
        $display("%-6d %7d %9d %7d  FAIL  first at shift %0d: expected %b, got %b",
                 chain, length[chain], compared[chain], misses[chain],
                 first[chain], expected[chain], seen[chain]);
      end
    end
    $display("scan shift: %0d shift cycles at 25 MHz, %0d of %0d chains failed",
             total, failed, CHAINS);
    if (failed != 0)
      $fatal(1, "scan shift FAILED");
    $display("scan shift PASSED");
    $finish;
  end

endmodule
