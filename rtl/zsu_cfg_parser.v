// ===========================================================================
// zsu_cfg_parser.v : configuration packet parser and register bus
// ===========================================================================

module zsu_cfg_parser (
  input  wire        clk,
  input  wire        link_clear,
  input  wire        core_hold,

  output wire        fifo_rd_en,
  input  wire [16:0] fifo_rd_data,
  input  wire        fifo_rd_valid,

  output reg         reg_wr,
  output reg         reg_rd,
  output reg  [11:0] reg_addr,
  output reg  [15:0] reg_wdata,
  output reg         badop_evt,
  output reg         read_capture,

  input  wire        resp_pending
);

  localparam [1:0] OPCODE_WRITE = 2'b01;
  localparam [1:0] OPCODE_READ  = 2'b10;

  reg         expect_data;
  reg  [11:0] header_addr;
  reg         resp_wait;
  reg         resp_seen;
  wire        clear = link_clear | core_hold;

  reg         decode_wr;
  reg         decode_rd;
  reg  [11:0] decode_addr;
  reg  [15:0] decode_wdata;
  reg         decode_badop;

  reg         bus_wr;
  reg         bus_rd;
  reg  [11:0] bus_addr;
  reg  [15:0] bus_wdata;
  reg         bus_badop;

  wire        marked = fifo_rd_data[16];
  wire [1:0]  opcode = fifo_rd_data[15:14];

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // one read at a time, and none until the packer has taken the response
  wire read_busy    = decode_rd | bus_rd | reg_rd | read_capture | resp_wait;

  wire take_header  = fifo_rd_en & marked;
  wire take_data    = fifo_rd_en & ~marked & expect_data;
  wire header_write = take_header & (opcode == OPCODE_WRITE);
  wire header_read  = take_header & (opcode == OPCODE_READ);
  wire header_bad   = take_header & (opcode != OPCODE_WRITE) & (opcode != OPCODE_READ);

  assign fifo_rd_en = fifo_rd_valid & ~read_busy & ~clear;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // An unmarked word without a pending write header is discarded. This
  // resynchronizes on the next packet after any reset.
  always @(posedge clk) begin
    if (clear) begin
      expect_data <= 1'b0;
      header_addr <= 12'd0;
    end else if (fifo_rd_en) begin
      expect_data <= header_write;
      if (header_write)
        header_addr <= fifo_rd_data[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  // The parser has no asynchronous reset. Both resets reach it as
  // synchronized clear requests, so the read enable and the read pointer
  // only change at clock edges. A cfg reset clears the write pointer at
  // once, and the read side can take stale words until the link clear
  // arrives. Every bus cycle passes two stages after the decode register,
  // and the clear empties all three.
  //
  //   edge  after a cfg reset, worst case
  //   E2    changed write pointer leaves its synchronizer
  //   E3    stale word read, its cycle enters decode_*
  //   E3    link clear leaves its synchronizer
  //   E4    clear drops the cycle, bus_* stays empty
  //   E5    last edge at which a clear still drops it
  //   E6    the cycle would reach the registers

  always @(posedge clk) begin
    if (clear) begin
      decode_wr    <= 1'b0;
      decode_rd    <= 1'b0;
      decode_addr  <= 12'd0;
      decode_wdata <= 16'd0;
      decode_badop <= 1'b0;
    end else begin
      decode_wr    <= take_data;
      decode_rd    <= header_read;
      decode_badop <= header_bad;

      if (take_data) begin
        decode_addr  <= header_addr;
        decode_wdata <= fifo_rd_data[15:0];
      end else if (header_read) begin
        decode_addr  <= fifo_rd_data[11:0];
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      bus_wr    <= 1'b0;
      bus_rd    <= 1'b0;
      bus_addr  <= 12'd0;
      bus_wdata <= 16'd0;
      bus_badop <= 1'b0;
    end else begin
      bus_wr    <= decode_wr;
      bus_rd    <= decode_rd;
      bus_addr  <= decode_addr;
      bus_wdata <= decode_wdata;
      bus_badop <= decode_badop;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
      reg_addr  <= 12'd0;
      reg_wdata <= 16'd0;
      badop_evt <= 1'b0;
    end else begin
      reg_wr    <= bus_wr;
      reg_rd    <= bus_rd;
      reg_addr  <= bus_addr;
      reg_wdata <= bus_wdata;
      badop_evt <= bus_badop;
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  // the register units answer one cycle after reg_rd
  always @(posedge clk) begin
    if (clear)
      read_capture <= 1'b0;
    else
      read_capture <= reg_rd;
  end

  // The response register is on the core side and takes the core reset,
  // so its state returns through a synchronizer. The wait ends once the
  // response has been seen and then taken. A link clear leaves the wait,
  // so a response that the packer has been offered is never overwritten.
  always @(posedge clk) begin
    if (core_hold) begin
      resp_wait <= 1'b0;
      resp_seen <= 1'b0;
    end else if (read_capture) begin
      resp_wait <= 1'b1;
      resp_seen <= 1'b0;
    end else if (resp_wait) begin
      if (resp_seen && !resp_pending) begin
        resp_wait <= 1'b0;
        resp_seen <= 1'b0;
      end else if (resp_pending) begin
        resp_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // one bus access per cycle
  always @(posedge clk) begin
    if (!clear)
      assert (!(reg_wr && reg_rd));
  end

  // one read in flight
  always @(posedge clk) begin
    if (!clear)
      assert ($onehot0({decode_rd, bus_rd, reg_rd, read_capture}));
  end

  // no FIFO word taken while the link is cleared or held
  always @(posedge clk) begin
    if (clear)
      assert (!fifo_rd_en);
  end

  // no bus cycle leaves the last stage in the cycle after a clear
  always @(posedge clk) begin
    if ($past(clear))
      assert (!reg_wr && !reg_rd && !badop_evt && !read_capture);
  end

endmodule
