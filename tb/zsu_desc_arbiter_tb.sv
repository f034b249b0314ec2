// ===========================================================================
// zsu_desc_arbiter_tb.sv : descriptor arbiter test around the head mask
// ===========================================================================

`timescale 1ns / 1ps

module zsu_desc_arbiter_tb;

  localparam int LANE_ROOM     = 14;
  localparam int LAPS          = 3;
  localparam int RANDOM_CYCLES = 4000;
  localparam int DRAIN_CYCLES  = 100;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  reg         clk            = 1'b0;
  reg         rst_n          = 1'b0;
  reg  [3:0]  push_valid     = 4'd0;
  reg  [2:0]  push_group     = 3'd0;
  reg  [27:0] push_length    = 28'd0;
  reg  [3:0]  push_truncated = 4'd0;
  reg  [67:0] push_start     = 68'd0;
  wire        desc_wr_en;
  wire [7:0]  desc_wr_addr;
  wire [31:0] desc_wr_data;
  wire [8:0]  desc_written;

  zsu_desc_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push_valid     (push_valid),
    .push_group     (push_group),
    .push_length    (push_length),
    .push_truncated (push_truncated),
    .push_start     (push_start),
    .desc_wr_en     (desc_wr_en),
    .desc_wr_addr   (desc_wr_addr),
    .desc_wr_data   (desc_wr_data),
    .desc_written   (desc_written)
  );

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Expected lanes
  // -------------------------------------------------------------------------

  // Descriptors leave in close order, lowest lane first within an entry.
  int expected_lane[$];
  int pending[4];
  int errors  = 0;
  int hazards = 0;
  int seed    = 1;

  always @(negedge clk) begin
    if (rst_n & desc_wr_en) begin
      if (expected_lane.size() == 0) begin
        $display("write of lane %0d with none expected at %0t", desc_wr_data[26:25], $time);
        errors++;
      end else begin
        if (desc_wr_data[26:25] != expected_lane[0]) begin
          $display("write of lane %0d, expected lane %0d at %0t", desc_wr_data[26:25], expected_lane[0], $time);
          errors++;
        end
        pending[expected_lane[0]]--;
        void'(expected_lane.pop_front());
      end
    end
  end

  // Last lane of the only entry pops while a push arrives
  always @(negedge clk) begin
    if (rst_n & u_arbiter.pop & u_arbiter.last & u_arbiter.push & (u_arbiter.next_head == u_arbiter.order_tail)) begin
      hazards++;
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  // Inputs change 1 ns after the rising edge, clear of the gated clocks.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    push_valid = 4'd0;
  endtask

  task automatic push(input [3:0] mask);
    push_valid  = mask;
    push_group  = $urandom;
    push_length = {$urandom, $urandom};
    push_start  = {$urandom, $urandom, $urandom};
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        expected_lane.push_back(lane);
        pending[lane]++;
      end
    end
  endtask

  task automatic apply_reset();
    next_cycle();
    rst_n = 1'b0;
    expected_lane.delete();
    pending = '{default: 0};
    repeat (3) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic random_traffic(input int cycles);
    bit [3:0] mask;

    repeat (cycles) begin
      next_cycle();
      mask = $urandom;
      for (int lane = 0; lane < 4; lane++) begin
        if (pending[lane] >= LANE_ROOM) begin
          mask[lane] = 1'b0;
        end
      end
      if (($urandom % 8 < 3) && (mask != 4'd0)) begin
        push(mask);
      end
    end
  endtask

  // One single-lane push in every cycle makes each cycle after the first
  // a hazard cycle. The lane turns with each lap, so the entry that the
  // push writes still holds a different mask from the lap before.
  task automatic hazard_laps(input int laps);
    for (int lap = 0; lap < laps; lap++) begin
      for (int entry = 0; entry < 64; entry++) begin
        next_cycle();
        push(4'd1 << ((entry + lap) % 4));
      end
    end
  endtask

  // Each push meets an empty queue, so no hazard is reached. Every entry
  // then holds all four lanes, which no hazard lap pushes.
  task automatic fill_entries();
    for (int entry = 0; entry < 64; entry++) begin
      next_cycle();
      push(4'b1111);
      repeat (5) next_cycle();
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Known masks, then hazard laps
    apply_reset();
    fill_entries();
    hazard_laps(LAPS);
    repeat (4) next_cycle();

    // Mixed masks, then a reset in mid-traffic
    random_traffic(RANDOM_CYCLES);
    apply_reset();

    // Push in the first cycle after reset, onto old entries
    push(4'b0100);
    hazard_laps(1);
    random_traffic(RANDOM_CYCLES / 4);

    // Drain
    repeat (DRAIN_CYCLES) next_cycle();
    if (expected_lane.size() != 0) begin
      $display("%0d descriptors never written", expected_lane.size());
      errors++;
    end
    if (hazards == 0) begin
      $display("no hazard cycle reached");
      errors++;
    end
    errors += u_arbiter.u_head_mask_check.failures;

    $display("hazard cycles %0d", hazards);
    if (errors == 0) begin
      $display("desc arbiter check PASSED");
    end else begin
      $display("desc arbiter check FAILED: %0d errors", errors);
    end
    $finish;
  end

endmodule
