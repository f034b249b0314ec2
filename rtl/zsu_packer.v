// ===========================================================================
// zsu_packer.v : descriptor reads, bank reads and output stream
// ===========================================================================

module zsu_packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [8:0]   desc_written,
  output reg          desc_release,
  output reg          desc_rd_en,
  output reg  [7:0]   desc_rd_addr,
  input  wire [31:0]  desc_rd_data,

  output wire         bank0_rd_en,
  output wire [8:0]   bank0_rd_addr,
  input  wire [31:0]  bank0_rd_data,
  output wire         bank1_rd_en,
  output wire [8:0]   bank1_rd_addr,
  input  wire [31:0]  bank1_rd_data,
  output wire         bank2_rd_en,
  output wire [8:0]   bank2_rd_addr,
  input  wire [31:0]  bank2_rd_data,
  output wire         bank3_rd_en,
  output wire [8:0]   bank3_rd_addr,
  input  wire [31:0]  bank3_rd_data,

  output wire [223:0] read_pointers,

  input  wire         resp_valid,
  input  wire [31:0]  resp_word,
  output wire         resp_ready,

  output reg  [31:0]  out_data,
  output reg          out_valid,
  input  wire         out_ready
);

  genvar c;

  // -------------------------------------------------------------------------
  // Read capture at the macro pins
  // -------------------------------------------------------------------------

  // Each capture loads only in the cycle that its read data arrives, one
  // cycle after the read, as fetch_macro and macro_valid show.
  reg  [31:0]  desc_capture;
  wire [127:0] bank_capture;
  wire [127:0] bank_rd_data = {bank3_rd_data, bank2_rd_data, bank1_rd_data, bank0_rd_data};
  wire         desc_capture_clock;
  reg          fetch_macro;
  reg          macro_valid;
  reg          macro_direct;
  reg  [1:0]   macro_bank;

  zsu_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (fetch_macro),
    .scan_en (scan_en),
    .gclk    (desc_capture_clock)
  );

  always @(posedge desc_capture_clock) begin
    desc_capture <= desc_rd_data;
  end

  generate
    for (c = 0; c < 4; c = c + 1) begin : bank
      wire       capture_clock;
      reg [31:0] capture;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (macro_valid & ~macro_direct & (macro_bank == c)),
        .scan_en (scan_en),
        .gclk    (capture_clock)
      );

      always @(posedge capture_clock) begin
        capture <= bank_rd_data[32*c +: 32];
      end

      assign bank_capture[32*c +: 32] = capture;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Descriptor prefetch
  // -------------------------------------------------------------------------

  reg  [8:0]   desc_read_count;
  reg          fetch_ready;

  wire [119:0] queue_entry;
  reg  [1:0]   queue_head;
  reg  [1:0]   queue_tail;
  reg  [2:0]   queue_count;
  wire [29:0]  queue_first = queue_entry[30*queue_head +: 30];
  wire         queue_pop;

  // Fetches in flight count against the queue, so every fetch finds room.
  wire [2:0]   fetch_load = queue_count + {2'b00, desc_rd_en} + {2'b00, fetch_macro} + {2'b00, fetch_ready};
  wire         fetch     = (desc_read_count != desc_written) & (fetch_load < 3'd4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_read_count <= 9'd0;
      desc_rd_en      <= 1'b0;
      desc_release    <= 1'b0;
      fetch_macro     <= 1'b0;
      fetch_ready     <= 1'b0;
    end else begin
      desc_rd_en      <= fetch;
      desc_release    <= fetch;
      fetch_macro     <= desc_rd_en;
      fetch_ready     <= fetch_macro;
      if (fetch) begin
        desc_read_count <= desc_read_count + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      desc_rd_addr <= desc_read_count[7:0];
    end
  end

  generate
    for (c = 0; c < 4; c = c + 1) begin : queue
      wire       queue_clock;
      reg [29:0] entry;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (fetch_ready & (queue_tail == c)),
        .scan_en (scan_en),
        .gclk    (queue_clock)
      );

      always @(posedge queue_clock) begin
        entry <= desc_capture[29:0];
      end

      assign queue_entry[30*c +: 30] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch_ready) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, fetch_ready} - {2'b00, queue_pop};
    end
  end

  // -------------------------------------------------------------------------
  // Read pointers
  // -------------------------------------------------------------------------

  wire [223:0] pointer;
  reg          burst_active;
  reg  [4:0]   burst_channel;
  reg  [6:0]   burst_pointer;
  reg  [6:0]   burst_samples;
  wire         data_issue;

  generate
    for (c = 0; c < 32; c = c + 1) begin : channel
      wire      pointer_clock;
      reg [6:0] value;

      // The gate opens on registers alone, so that the output FIFO credit
      // does not reach its enable. data_issue then chooses load or hold.
      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  ((burst_active & (burst_channel == c)) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pointer_clock)
      );

      always @(posedge pointer_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= 7'd0;
        end else if (data_issue) begin
          value <= burst_pointer + 7'd1;
        end
      end

      assign pointer[7*c +: 7] = value;
    end
  endgenerate

  assign read_pointers = pointer;

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  // Every issued word holds a place in the output FIFO until it leaves, so
  // words in flight never find the FIFO full.
  wire [3:0]   fifo_count;
  reg          issue_valid;
  reg          ready_valid;
  wire [3:0]   fifo_load = fifo_count + {3'b000, issue_valid} + {3'b000, macro_valid} + {3'b000, ready_valid};
  wire         credit    = (fifo_load < 4'd8);

  wire         response_issue = credit & ~burst_active & resp_valid;
  wire         header_issue   = credit & ~burst_active & ~resp_valid & (queue_count != 3'd0);
  wire [4:0]   header_channel = queue_first[29:25];

  assign data_issue = credit & burst_active;
  assign queue_pop  = header_issue;
  assign resp_ready = response_issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (header_issue) begin
      burst_active <= 1'b1;
    end else if (data_issue & (burst_samples <= 7'd3)) begin
      burst_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header_issue) begin
      burst_channel <= header_channel;
      burst_pointer <= pointer[7*header_channel +: 7];
      burst_samples <= queue_first[24:18];
    end else if (data_issue) begin
      burst_pointer <= burst_pointer + 7'd1;
      burst_samples <= burst_samples - 7'd3;
    end
  end

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------

  reg  [3:0]   bank_rd_en;
  reg  [8:0]   bank_rd_addr;
  reg          issue_direct;
  reg          ready_direct;
  reg  [1:0]   issue_bank;
  reg  [1:0]   ready_bank;
  reg  [31:0]  issue_word;
  reg  [31:0]  macro_word;
  reg  [31:0]  ready_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en  <= 4'd0;
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      bank_rd_en[0] <= data_issue & (burst_channel[1:0] == 2'd0);
      bank_rd_en[1] <= data_issue & (burst_channel[1:0] == 2'd1);
      bank_rd_en[2] <= data_issue & (burst_channel[1:0] == 2'd2);
      bank_rd_en[3] <= data_issue & (burst_channel[1:0] == 2'd3);
      issue_valid   <= data_issue | response_issue | header_issue;
      macro_valid   <= issue_valid;
      ready_valid   <= macro_valid;
    end
  end

  always @(posedge clk) begin
    if (data_issue) begin
      bank_rd_addr <= {burst_channel[4:2], burst_pointer[5:0]};
    end

    issue_direct <= ~data_issue;
    issue_bank   <= burst_channel[1:0];
    issue_word   <= response_issue ? resp_word : {2'b10, queue_first};

    macro_direct <= issue_direct;
    macro_bank   <= issue_bank;
    macro_word   <= issue_word;

    ready_direct <= macro_direct;
    ready_bank   <= macro_bank;
    ready_word   <= macro_word;
  end

  assign bank0_rd_en   = bank_rd_en[0];
  assign bank1_rd_en   = bank_rd_en[1];
  assign bank2_rd_en   = bank_rd_en[2];
  assign bank3_rd_en   = bank_rd_en[3];
  assign bank0_rd_addr = bank_rd_addr;
  assign bank1_rd_addr = bank_rd_addr;
  assign bank2_rd_addr = bank_rd_addr;
  assign bank3_rd_addr = bank_rd_addr;

  // -------------------------------------------------------------------------
  // Output FIFO and port register
  // -------------------------------------------------------------------------

  // out_ready only enables the head pointer and the port registers
  wire [255:0] fifo_entry;
  reg  [3:0]   fifo_head;
  reg  [3:0]   fifo_tail;
  wire [31:0]  fifo_word   = ready_direct ? ready_word : bank_capture[32*ready_bank +: 32];
  wire [31:0]  fifo_first  = fifo_entry[32*fifo_head[2:0] +: 32];
  wire         fifo_filled = (fifo_count != 4'd0);
  wire         fifo_take   = ~out_valid | out_ready;

  assign fifo_count = fifo_tail - fifo_head;

  // Port values for either level of out_ready, which picks one of them in
  // the last gate. The nets are kept, or synthesis folds out_ready into a
  // load enable ahead of the eight-way head selection.
  (* keep *)
  wire [31:0]  data_on_ready  = fifo_filled ? fifo_first : out_data;
  (* keep *)
  wire [31:0]  data_on_stall  = (fifo_filled & ~out_valid) ? fifo_first : out_data;
  wire         valid_on_stall = out_valid | fifo_filled;

  generate
    for (c = 0; c < 8; c = c + 1) begin : fifo
      wire       fifo_clock;
      reg [31:0] entry;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (ready_valid & (fifo_tail[2:0] == c)),
        .scan_en (scan_en),
        .gclk    (fifo_clock)
      );

      always @(posedge fifo_clock) begin
        entry <= fifo_word;
      end

      assign fifo_entry[32*c +: 32] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 4'd0;
      fifo_tail <= 4'd0;
      out_valid <= 1'b0;
      out_data  <= 32'd0;
    end else begin
      if (ready_valid) begin
        fifo_tail <= fifo_tail + 4'd1;
      end
      if (fifo_take & fifo_filled) begin
        fifo_head <= fifo_head + 4'd1;
      end
      out_valid <= out_ready ? fifo_filled : valid_on_stall;
      out_data  <= out_ready ? data_on_ready : data_on_stall;
    end
  end

endmodule
