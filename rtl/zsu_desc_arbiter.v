// ===========================================================================
// zsu_desc_arbiter.v : close-order queue of pending descriptors
// ===========================================================================

module zsu_desc_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [3:0]   push_valid,
  input  wire [2:0]   push_group,
  input  wire [27:0]  push_length,
  input  wire [3:0]   push_truncated,
  input  wire [67:0]  push_start,

  output reg          desc_wr_en,
  output reg  [7:0]   desc_wr_addr,
  output reg  [31:0]  desc_wr_data,
  output reg  [8:0]   desc_written
);

  genvar j;

  // -------------------------------------------------------------------------
  // Lane queues
  // -------------------------------------------------------------------------

  // Each lane serves eight channels of two pending descriptors, so sixteen
  // entries never overflow.
  reg  [15:0]  lane_tail;
  reg  [15:0]  lane_head;
  wire [111:0] lane_entry;
  wire [3:0]   lane_pop;

  // An entry is written once per descriptor and read many cycles later,
  // so each entry has its own clock gate.
  genvar e;

  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire [27:0] push_entry = {push_group, push_length[7*j +: 7], push_truncated[j], push_start[17*j +: 17]};
      wire [447:0] entries;

      for (e = 0; e < 16; e = e + 1) begin : slot
        wire       entry_clock;
        reg [27:0] value;

        zsu_clock_gate u_gate (
          .clk     (clk),
          .enable  (push_valid[j] & (lane_tail[4*j +: 4] == e)),
          .scan_en (scan_en),
          .gclk    (entry_clock)
        );

        always @(posedge entry_clock) begin
          value <= push_entry;
        end

        assign entries[28*e +: 28] = value;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_tail[4*j +: 4] <= 4'd0;
          lane_head[4*j +: 4] <= 4'd0;
        end else begin
          if (push_valid[j]) begin
            lane_tail[4*j +: 4] <= lane_tail[4*j +: 4] + 4'd1;
          end
          if (lane_pop[j]) begin
            lane_head[4*j +: 4] <= lane_head[4*j +: 4] + 4'd1;
          end
        end
      end

      assign lane_entry[28*j +: 28] = entries[28*lane_head[4*j +: 4] +: 28];
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Close order
  // -------------------------------------------------------------------------

  // One entry per slot with closes, holding its lane mask. At most 64
  // descriptors are pending, so 64 entries never overflow.
  wire [255:0] order_mask;
  reg  [6:0]   order_tail;
  reg  [6:0]   order_head;
  reg  [3:0]   served;
  reg  [3:0]   head_mask;

  wire         push        = (push_valid != 4'd0);
  wire         order_empty = (order_tail == order_head);
  wire [6:0]   next_head   = order_head + 7'd1;
  wire [3:0]   next_mask   = order_mask[4*next_head[5:0] +: 4];

  wire [3:0]   remaining   = head_mask & ~served;
  wire [3:0]   lowest      = remaining & ~(remaining - 4'd1);
  wire         last        = ((remaining & ~lowest) == 4'd0);
  wire         pop         = ~order_empty;
  wire [1:0]   pop_lane    = lowest[1] ? 2'd1 :
                             lowest[2] ? 2'd2 :
                             lowest[3] ? 2'd3 : 2'd0;

  // Lane entry by the one-hot lowest lane
  wire [27:0]  pop_entry   = ({28{lowest[0]}} & lane_entry[27:0])
                           | ({28{lowest[1]}} & lane_entry[55:28])
                           | ({28{lowest[2]}} & lane_entry[83:56])
                           | ({28{lowest[3]}} & lane_entry[111:84]);

  assign lane_pop = pop ? lowest : 4'd0;

  genvar k;

  generate
    for (k = 0; k < 64; k = k + 1) begin : order
      wire      order_clock;
      reg [3:0] mask;

      zsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (order_tail[5:0] == k)),
        .scan_en (scan_en),
        .gclk    (order_clock)
      );

      always @(posedge order_clock) begin
        mask <= push_valid;
      end

      assign order_mask[4*k +: 4] = mask;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_tail <= 7'd0;
      order_head <= 7'd0;
      served     <= 4'd0;
    end else begin
      if (push) begin
        order_tail <= order_tail + 7'd1;
      end
      if (pop & last) begin
        order_head <= next_head;
        served     <= 4'd0;
      end else if (pop) begin
        served     <= served | lowest;
      end
    end
  end

  // Head mask
  // An advance onto the tail entry takes push_valid, because that entry's
  // own mask register is written at the same edge and still holds an old
  // value. With no push the queue is then empty and the mask clears.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_mask <= 4'd0;
    end else if (pop & last) begin
      head_mask <= (next_head == order_tail) ? push_valid : next_mask;
    end else if (order_empty & push) begin
      head_mask <= push_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Descriptor write
  // -------------------------------------------------------------------------

  reg  [8:0]   write_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wr_en   <= 1'b0;
      write_count  <= 9'd0;
      desc_written <= 9'd0;
    end else begin
      desc_wr_en   <= pop;
      desc_written <= write_count;
      if (pop) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  wire write_clock;

  zsu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge write_clock) begin
    desc_wr_addr <= write_count[7:0];
    desc_wr_data <= {2'b10, pop_entry[27:25], pop_lane, pop_entry[24:0]};
  end

  // -------------------------------------------------------------------------
  // Descriptor latency check
  // -------------------------------------------------------------------------

  // A push reaches this queue two cycles after the slot of its last sample,
  // truncated or not. The first descriptor pushed into an empty queue must
  // be written to the descriptor memory within eight cycles of that slot.
  reg          watch_active;
  reg  [3:0]   watch_age;
  wire         watch_start = order_empty & (push_valid != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_active <= 1'b0;
      watch_age    <= 4'd0;
    end else if (watch_start) begin
      watch_active <= 1'b1;
      watch_age    <= 4'd3;
    end else if (watch_active) begin
      watch_active <= ~desc_wr_en;
      watch_age    <= watch_age + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n & watch_active & ~desc_wr_en) begin
      assert (watch_age < 4'd8);
    end
  end

endmodule
