// ===========================================================================
// zsu_ring.v : ring buffer write, read, freshness and capture
// ===========================================================================

module zsu_ring (
  input  wire        clk,
  input  wire        rst_n,

  // active settings
  input  wire [4:0]  act_pre,

  // filtered slot from the input unit
  input  wire [2:0]  slot_group,
  input  wire [16:0] slot_bin,
  input  wire        slot_enabled,
  input  wire        slot_valid,
  input  wire [59:0] slot_sample,

  // u_ring0, lanes 0 and 1
  output reg         ring0_wr_en,
  output reg  [8:0]  ring0_wr_addr,
  output reg  [31:0] ring0_wr_data,
  output reg         ring0_rd_en,
  output reg  [8:0]  ring0_rd_addr,
  input  wire [31:0] ring0_rd_data,

  // u_ring1, lanes 2 and 3
  output reg         ring1_wr_en,
  output reg  [8:0]  ring1_wr_addr,
  output reg  [31:0] ring1_wr_data,
  output reg         ring1_rd_en,
  output reg  [8:0]  ring1_rd_addr,
  input  wire [31:0] ring1_rd_data,

  // read slot, with the captured read data
  output wire [59:0] read_sample,    // lane j at [15j+14:15j], before baseline
  output wire [3:0]  read_valid,
  output reg         read_fresh,
  output reg         read_next,      // next read of the group valid and fresh
  output reg  [16:0] read_bin        // bin t of the read samples
);

  genvar b;

  // ---------------------------------------------------------------------------
  // Ring delay D = PRE + 2
  // ---------------------------------------------------------------------------

  reg [5:0] ring_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_delay <= 6'd2;
    else
      ring_delay <= {1'b0, act_pre} + 6'd2;
  end

  // ---------------------------------------------------------------------------
  // Valid flags of the written slots
  // ---------------------------------------------------------------------------

  // The read port is busy every cycle, so the slot valid flags are kept a
  // second time, in a line of 32 bins. Flag i belongs to the slot that was at
  // these inputs i + 1 cycles ago. The group's next read, one bin on, reads
  // the slot that was here D - 1 bins before it, 8D - 9 cycles before the
  // current slot. The line needs no reset, because its flags count only once
  // a run period is D - 1 bins old.
  reg  [255:0] valid_line;
  wire [31:0]  valid_tap;
  wire [4:0]   tap_select = ring_delay[4:0] - 5'd2;

  generate
    for (b = 0; b < 32; b = b + 1) begin : tap
      assign valid_tap[b] = valid_line[8*b+7];
    end
  endgenerate

  wire next_valid = valid_tap[tap_select];

  always @(posedge clk) begin
    valid_line <= {valid_line[254:0], slot_valid};
  end

  // ---------------------------------------------------------------------------
  // Freshness
  // ---------------------------------------------------------------------------

  reg       previous_enabled;
  reg [5:0] run_count;

  wire       run_start  = slot_enabled & ~previous_enabled;
  wire [5:0] count_step = (run_count == 6'd63) ? 6'd63 : run_count + 6'd1;
  wire [5:0] count_now  = run_start            ? 6'd0        :
                          (slot_group == 3'd0) ? count_step  :
                                                 run_count;

  // The next read of the group, one bin on, is fresh when count + 1 >= D.
  wire [5:0] next_delay = ring_delay - 6'd1;

  reg        issue_fresh;
  reg        issue_next;
  reg [16:0] issue_bin;
  reg        access_fresh;
  reg        access_next;
  reg [16:0] access_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_enabled <= 1'b0;
      run_count        <= 6'd0;
      issue_fresh      <= 1'b0;
      issue_next       <= 1'b0;
      issue_bin        <= 17'd0;
      access_fresh     <= 1'b0;
      access_next      <= 1'b0;
      access_bin       <= 17'd0;
      read_fresh       <= 1'b0;
      read_next        <= 1'b0;
      read_bin         <= 17'd0;
    end else begin
      previous_enabled <= slot_enabled;
      run_count        <= count_now;
      issue_fresh      <= (count_now >= ring_delay);
      issue_next       <= next_valid & (count_now >= next_delay);
      issue_bin        <= slot_bin - {11'd0, ring_delay};
      access_fresh     <= issue_fresh;
      access_next      <= issue_next;
      access_bin       <= issue_bin;
      read_fresh       <= access_fresh;
      read_next        <= access_next;
      read_bin         <= access_bin;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  wire [5:0] read_row = slot_bin[5:0] - ring_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0_wr_en   <= 1'b0;
      ring0_wr_addr <= 9'd0;
      ring0_wr_data <= 32'd0;
      ring0_rd_en   <= 1'b0;
      ring0_rd_addr <= 9'd0;
      ring1_wr_en   <= 1'b0;
      ring1_wr_addr <= 9'd0;
      ring1_wr_data <= 32'd0;
      ring1_rd_en   <= 1'b0;
      ring1_rd_addr <= 9'd0;
    end else begin
      ring0_wr_en   <= 1'b1;
      ring0_wr_addr <= {slot_bin[5:0], slot_group};
      ring0_wr_data <= {slot_valid, slot_sample[29:15], slot_valid, slot_sample[14:0]};
      ring0_rd_en   <= 1'b1;
      ring0_rd_addr <= {read_row, slot_group};
      ring1_wr_en   <= 1'b1;
      ring1_wr_addr <= {slot_bin[5:0], slot_group};
      ring1_wr_data <= {slot_valid, slot_sample[59:45], slot_valid, slot_sample[44:30]};
      ring1_rd_en   <= 1'b1;
      ring1_rd_addr <= {read_row, slot_group};
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture at the macro pins
  // ---------------------------------------------------------------------------

  reg [31:0] ring0_capture;
  reg [31:0] ring1_capture;

  always @(posedge clk) begin
    ring0_capture <= ring0_rd_data;
    ring1_capture <= ring1_rd_data;
  end

  assign read_sample = {ring1_capture[30:16], ring1_capture[14:0],
                        ring0_capture[30:16], ring0_capture[14:0]};
  assign read_valid  = {ring1_capture[31], ring1_capture[15],
                        ring0_capture[31], ring0_capture[15]};

endmodule
