// ===========================================================================
// zsu_assembler.v : burst assembly, bank writes and descriptor reservation
// ===========================================================================

module zsu_assembler (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [2:0]   asm_group,
  input  wire [16:0]  asm_bin,
  input  wire [3:0]   asm_keep,
  input  wire [3:0]   asm_next,
  input  wire         asm_usable,
  input  wire [39:0]  asm_sample,

  input  wire [223:0] read_pointers,
  input  wire         desc_release,
  output wire [8:0]   desc_written,

  output wire         bank0_wr_en,
  output wire [8:0]   bank0_wr_addr,
  output wire [31:0]  bank0_wr_data,
  output wire         bank1_wr_en,
  output wire [8:0]   bank1_wr_addr,
  output wire [31:0]  bank1_wr_data,
  output wire         bank2_wr_en,
  output wire [8:0]   bank2_wr_addr,
  output wire [31:0]  bank2_wr_data,
  output wire         bank3_wr_en,
  output wire [8:0]   bank3_wr_addr,
  output wire [31:0]  bank3_wr_data,

  output wire         desc_wr_en,
  output wire [7:0]   desc_wr_addr,
  output wire [31:0]  desc_wr_data,

  output reg  [3:0]   drop_evt,
  output reg  [3:0]   trunc_evt
);

  genvar  g;
  genvar  j;
  integer lane;
  integer bank;

  // -------------------------------------------------------------------------
  // Per-channel burst state, one gated entry per group
  // -------------------------------------------------------------------------

  wire [31:0]  open_all;
  wire [31:0]  blocked_all;
  wire [223:0] length_all;
  wire [63:0]  phase_all;
  wire [223:0] pointer_all;
  wire [543:0] start_all;
  wire [639:0] accumulator_all;

  reg          step_valid;
  reg  [2:0]   step_group;
  wire [3:0]   next_open;
  wire [3:0]   next_blocked;
  wire [27:0]  next_length;
  wire [7:0]   next_phase;
  wire [27:0]  next_pointer;
  wire [67:0]  next_start;
  wire [79:0]  next_accumulator;

  wire [7:0]   group_clk;

  generate
    for (g = 0; g < 8; g = g + 1) begin : group
      reg  [3:0]  open_q;
      reg  [3:0]  blocked_q;
      reg  [27:0] length_q;
      reg  [7:0]  phase_q;
      reg  [27:0] pointer_q;
      reg  [67:0] start_q;
      reg  [79:0] accumulator_q;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  ((step_valid & (step_group == g)) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (group_clk[g])
      );

      always @(posedge group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          open_q    <= 4'd0;
          blocked_q <= 4'd0;
          length_q  <= 28'd0;
          phase_q   <= 8'd0;
          pointer_q <= 28'd0;
        end else begin
          open_q    <= next_open;
          blocked_q <= next_blocked;
          length_q  <= next_length;
          phase_q   <= next_phase;
          pointer_q <= next_pointer;
        end
      end

      always @(posedge group_clk[g]) begin
        start_q       <= next_start;
        accumulator_q <= next_accumulator;
      end

      assign open_all[4*g +: 4]          = open_q;
      assign blocked_all[4*g +: 4]       = blocked_q;
      assign length_all[28*g +: 28]      = length_q;
      assign phase_all[8*g +: 8]         = phase_q;
      assign pointer_all[28*g +: 28]     = pointer_q;
      assign start_all[68*g +: 68]       = start_q;
      assign accumulator_all[80*g +: 80] = accumulator_q;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Slot read
  // -------------------------------------------------------------------------

  // A group seen twice in a row happens only at alignment, where nothing is
  // kept. The second slot is skipped, because its state read would miss the
  // write-back of the first.
  reg          slot_seen;
  reg  [2:0]   last_group;
  wire         repeat_slot = slot_seen & (asm_group == last_group);

  reg  [63:0]  pending_count;

  reg  [16:0]  step_bin;
  reg  [3:0]   step_keep;
  reg  [3:0]   step_next;
  reg          step_usable;
  reg  [39:0]  step_sample;
  reg  [3:0]   step_open;
  reg  [3:0]   step_blocked;
  reg  [27:0]  step_length;
  reg  [27:0]  step_length_next;
  reg  [3:0]   step_length_last;
  reg  [7:0]   step_phase;
  reg  [27:0]  step_pointer;
  reg  [27:0]  step_pointer_next;
  reg  [23:0]  step_pointer_last;
  reg  [67:0]  step_start;
  reg  [79:0]  step_accumulator;
  reg  [3:0]   step_full;
  reg  [3:0]   step_candidate;

  wire [3:0]   slot_open;
  wire [3:0]   slot_blocked;
  wire [27:0]  slot_length;
  wire [7:0]   slot_phase;
  wire [27:0]  slot_pointer;
  wire [3:0]   slot_pending_full;
  wire [67:0]  slot_start;
  wire [79:0]  slot_accumulator;
  wire [3:0]   slot_full;
  wire [3:0]   slot_candidate;

  generate
    for (j = 0; j < 4; j = j + 1) begin : slot_lane
      wire [4:0] channel = {asm_group, 2'b00} + j;
      wire [6:0] pointer;
      wire [6:0] read_pointer;

      assign slot_open[j]                 = open_all[channel];
      assign slot_blocked[j]              = blocked_all[channel];
      assign slot_length[7*j +: 7]        = length_all[7*channel +: 7];
      assign slot_phase[2*j +: 2]         = phase_all[2*channel +: 2];
      assign pointer                      = pointer_all[7*channel +: 7];
      assign slot_pointer[7*j +: 7]       = pointer;
      assign read_pointer                 = read_pointers[7*channel +: 7];
      assign slot_pending_full[j]         = pending_count[2*channel+1];
      assign slot_start[17*j +: 17]       = start_all[17*channel +: 17];
      assign slot_accumulator[20*j +: 20] = accumulator_all[20*channel +: 20];

      // region holds 64 unread words
      assign slot_full[j] = (pointer[6] != read_pointer[6]) & (pointer[5:0] == read_pointer[5:0]);

      assign slot_candidate[j] = asm_keep[j] & ~slot_open[j] & ~slot_blocked[j] & ~slot_pending_full[j] & ~slot_full[j];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen      <= 1'b0;
      last_group     <= 3'd0;
      step_valid     <= 1'b0;
      step_group     <= 3'd0;
      step_keep      <= 4'd0;
      step_candidate <= 4'd0;
    end else begin
      slot_seen      <= 1'b1;
      last_group     <= asm_group;
      step_valid     <= ~repeat_slot;
      step_group     <= asm_group;
      step_keep      <= asm_keep;
      step_candidate <= repeat_slot ? 4'd0 : slot_candidate;
    end
  end

  always @(posedge clk) begin
    step_bin         <= asm_bin;
    step_next        <= asm_next;
    step_usable      <= asm_usable;
    step_sample      <= asm_sample;
    step_open        <= slot_open;
    step_blocked     <= slot_blocked;
    step_length      <= slot_length;
    step_phase       <= slot_phase;
    step_pointer     <= slot_pointer;
    step_start       <= slot_start;
    step_accumulator <= slot_accumulator;
    step_full        <= slot_full;

    for (lane = 0; lane < 4; lane = lane + 1) begin
      step_length_next[7*lane +: 7]  <= slot_length[7*lane +: 7] + 7'd1;
      step_length_last[lane]         <= (slot_length[7*lane +: 7] == 7'd95);
      step_pointer_next[7*lane +: 7] <= slot_pointer[7*lane +: 7] + 7'd1;
      step_pointer_last[6*lane +: 6] <= slot_pointer[7*lane +: 6] - 6'd1;
    end
  end

  // no keep in a repeated slot
  always @(posedge clk) begin
    if (rst_n & repeat_slot) begin
      assert (asm_keep == 4'd0);
    end
  end

  // -------------------------------------------------------------------------
  // Descriptor reservation
  // -------------------------------------------------------------------------

  reg  [8:0]   free_entries;
  wire [3:0]   free_at_least;
  wire [1:0]   rank1 = {1'b0, step_candidate[0]};
  wire [1:0]   rank2 = rank1 + {1'b0, step_candidate[1]};
  wire [1:0]   rank3 = rank2 + {1'b0, step_candidate[2]};
  wire [2:0]   candidate_count = {1'b0, rank3} + {2'b00, step_candidate[3]};

  assign free_at_least[0] = (free_entries >= 9'd1);
  assign free_at_least[1] = (free_entries >= 9'd2);
  assign free_at_least[2] = (free_entries >= 9'd3);
  assign free_at_least[3] = (free_entries >= 9'd4);

  // k-th candidate in lane order opens when at least k entries are free
  wire [3:0]   opening;

  assign opening[0] = step_candidate[0] & free_at_least[0];
  assign opening[1] = step_candidate[1] & free_at_least[rank1];
  assign opening[2] = step_candidate[2] & free_at_least[rank2];
  assign opening[3] = step_candidate[3] & free_at_least[rank3];

  // Sums are formed for every count in parallel and selected late to keep
  // the update loop short.
  wire [8:0]   free_less1 = free_entries - 9'd1;
  wire [8:0]   free_less2 = free_entries - 9'd2;
  wire [8:0]   free_less3 = free_entries - 9'd3;
  wire [8:0]   free_less4 = free_entries - 9'd4;
  wire [8:0]   free_more1 = free_entries + 9'd1;
  reg  [8:0]   free_next;

  always @(*) begin
    case ({desc_release, candidate_count})
      4'b0_000: free_next = free_entries;
      4'b0_001: free_next = free_at_least[0] ? free_less1 : 9'd0;
      4'b0_010: free_next = free_at_least[1] ? free_less2 : 9'd0;
      4'b0_011: free_next = free_at_least[2] ? free_less3 : 9'd0;
      4'b0_100: free_next = free_at_least[3] ? free_less4 : 9'd0;
      4'b1_000: free_next = free_more1;
      4'b1_001: free_next = free_at_least[0] ? free_entries : 9'd1;
      4'b1_010: free_next = free_at_least[1] ? free_less1 : 9'd1;
      4'b1_011: free_next = free_at_least[2] ? free_less2 : 9'd1;
      4'b1_100: free_next = free_at_least[3] ? free_less3 : 9'd1;
      default:  free_next = free_entries;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entries <= 9'd256;
    end else begin
      free_entries <= free_next;
    end
  end

  // -------------------------------------------------------------------------
  // Burst steps
  // -------------------------------------------------------------------------

  wire [3:0]   appending;
  wire [3:0]   closing;
  wire [3:0]   truncating;
  wire [3:0]   region_block;
  wire [3:0]   dropping;
  wire [3:0]   word_write;
  wire [23:0]  word_address;
  wire [119:0] word_data;

  generate
    for (j = 0; j < 4; j = j + 1) begin : step_lane
      wire        keep     = step_valid & step_keep[j];
      wire        open     = step_valid & step_open[j];
      wire        blocked  = step_blocked[j];
      wire [1:0]  phase    = step_phase[2*j +: 2];
      wire        phase0   = (phase == 2'd0);
      wire        phase1   = (phase == 2'd1);
      wire        phase2   = (phase == 2'd2);
      wire [9:0]  sample   = step_sample[10*j +: 10];
      wire [9:0]  held_first  = step_accumulator[20*j+10 +: 10];
      wire [9:0]  held_second = step_accumulator[20*j +: 10];

      // close cases after an append, in order
      wire        length_end = step_length_last[j];
      wire        keep_end   = ~step_next[j];
      wire        usable_end = ~step_usable;
      wire        region_end = phase2 & step_full[j];
      wire        complete   = length_end | keep_end;
      wire        burst_end  = complete | usable_end | region_end;

      assign dropping[j]     = keep & ~open & ~blocked & ~opening[j];
      assign appending[j]    = opening[j] | (open & keep);
      assign closing[j]      = appending[j] & burst_end;
      assign truncating[j]   = appending[j] & ~complete & (usable_end | region_end);
      assign region_block[j] = appending[j] & ~complete & ~usable_end & region_end;

      // New state. The close cases read only registers, so the append,
      // which waits for the descriptor count, selects last.
      wire [6:0]  length_append = burst_end ? 7'd0 : step_length_next[7*j +: 7];
      wire [1:0]  phase_append  = (burst_end | phase2) ? 2'd0 : phase + 2'd1;

      assign next_open[j]    = appending[j] & ~burst_end;
      assign next_blocked[j] = (blocked & step_keep[j]) | dropping[j] | region_block[j];

      assign next_length[7*j +: 7] = appending[j] ? length_append : step_length[7*j +: 7];
      assign next_phase[2*j +: 2]  = appending[j] ? phase_append : phase;

      assign next_pointer[7*j +: 7] = (appending[j] & phase0) ? step_pointer_next[7*j +: 7] : step_pointer[7*j +: 7];

      assign next_start[17*j +: 17] = opening[j] ? step_bin : step_start[17*j +: 17];

      assign next_accumulator[20*j+10 +: 10] = (appending[j] & phase0) ? sample : held_first;
      assign next_accumulator[20*j +: 10]    = (appending[j] & phase1) ? sample : held_second;

      // word to the bank, the last one partly filled
      assign word_write[j] = appending[j] & (phase2 | burst_end);

      assign word_address[6*j +: 6] = phase0 ? step_pointer[7*j +: 6] : step_pointer_last[6*j +: 6];

      assign word_data[30*j+20 +: 10] = phase0 ? sample : held_first;
      assign word_data[30*j+10 +: 10] = phase1 ? sample : (phase2 ? held_second : 10'd0);
      assign word_data[30*j    +: 10] = phase2 ? sample : 10'd0;

      // open bursts find their sample kept and a new word free
      always @(posedge clk) begin
        if (rst_n && open)
          assert (keep);
        if (rst_n && appending[j] && phase0)
          assert (!step_full[j]);
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Bank writes and closed bursts
  // -------------------------------------------------------------------------

  reg  [3:0]   bank_wr_en;
  reg  [35:0]  bank_wr_addr;
  reg  [127:0] bank_wr_data;

  reg  [3:0]   close_valid;
  reg  [2:0]   close_group;
  reg  [27:0]  close_length;
  reg  [3:0]   close_truncated;
  reg  [67:0]  close_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en  <= 4'd0;
      close_valid <= 4'd0;
      drop_evt    <= 4'd0;
      trunc_evt   <= 4'd0;
    end else begin
      bank_wr_en  <= word_write;
      close_valid <= closing;
      drop_evt    <= dropping;
      trunc_evt   <= truncating;
    end
  end

  always @(posedge clk) begin
    close_group <= step_group;

    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_wr_addr[9*bank +: 9]   <= {step_group, word_address[6*bank +: 6]};
      bank_wr_data[32*bank +: 32] <= {2'b00, word_data[30*bank +: 30]};

      close_length[7*bank +: 7]   <= step_length_next[7*bank +: 7];
      close_truncated[bank]       <= truncating[bank];
      close_start[17*bank +: 17]  <= opening[bank] ? step_bin : step_start[17*bank +: 17];
    end
  end

  assign bank0_wr_en   = bank_wr_en[0];
  assign bank0_wr_addr = bank_wr_addr[8:0];
  assign bank0_wr_data = bank_wr_data[31:0];
  assign bank1_wr_en   = bank_wr_en[1];
  assign bank1_wr_addr = bank_wr_addr[17:9];
  assign bank1_wr_data = bank_wr_data[63:32];
  assign bank2_wr_en   = bank_wr_en[2];
  assign bank2_wr_addr = bank_wr_addr[26:18];
  assign bank2_wr_data = bank_wr_data[95:64];
  assign bank3_wr_en   = bank_wr_en[3];
  assign bank3_wr_addr = bank_wr_addr[35:27];
  assign bank3_wr_data = bank_wr_data[127:96];

  // -------------------------------------------------------------------------
  // Pending descriptors per channel
  // -------------------------------------------------------------------------

  wire [4:0]   written_channel = desc_wr_data[29:25];

  // A count changes only with a close or a descriptor write of its channel,
  // so the counts of each group of four channels share a clock gate.
  wire [7:0] pending_clock;

  generate
    for (g = 0; g < 8; g = g + 1) begin : pending_group
      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (((close_valid != 4'd0) & (close_group == g)) | (desc_wr_en & (written_channel[4:2] == g)) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pending_clock[g])
      );
    end

    for (g = 0; g < 32; g = g + 1) begin : pending
      wire closed  = close_valid[g % 4] & (close_group == (g / 4));
      wire written = desc_wr_en & (written_channel == g);

      always @(posedge pending_clock[g / 4] or negedge rst_n) begin
        if (!rst_n) begin
          pending_count[2*g +: 2] <= 2'd0;
        end else if (closed & ~written) begin
          pending_count[2*g +: 2] <= pending_count[2*g +: 2] + 2'd1;
        end else if (written & ~closed) begin
          pending_count[2*g +: 2] <= pending_count[2*g +: 2] - 2'd1;
        end
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Descriptor arbiter
  // -------------------------------------------------------------------------

  zsu_desc_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (close_valid),
    .push_group      (close_group),
    .push_length     (close_length),
    .push_truncated  (close_truncated),
    .push_start      (close_start),
    .desc_wr_en      (desc_wr_en),
    .desc_wr_addr    (desc_wr_addr),
    .desc_wr_data    (desc_wr_data),
    .desc_written    (desc_written)
  );

endmodule
