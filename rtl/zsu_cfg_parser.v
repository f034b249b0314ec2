// ===========================================================================
// zsu_cfg_parser.v : configuration packet parser and register bus
// ===========================================================================

module zsu_cfg_parser (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_clear,

  output wire        fifo_rd_en,
  input  wire [16:0] fifo_rd_data,
  input  wire        fifo_rd_valid,

  output reg         reg_wr,
  output reg         reg_rd,
  output reg  [11:0] reg_addr,
  output reg  [15:0] reg_wdata,
  input  wire [15:0] reg_rdata,
  output reg         badop_evt,

  output reg         resp_valid,
  output reg  [31:0] resp_word,
  input  wire        resp_ready
);

  localparam [1:0] OPCODE_WRITE = 2'b01;
  localparam [1:0] OPCODE_READ  = 2'b10;

  reg         expect_data;
  reg  [11:0] header_addr;
  reg         read_capture;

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

  // one read at a time, and none while a response waits for the packer
  wire read_busy    = decode_rd | bus_rd | reg_rd | read_capture
                    | (resp_valid & ~resp_ready);

  wire take_header  = fifo_rd_en & marked;
  wire take_data    = fifo_rd_en & ~marked & expect_data;
  wire header_write = take_header & (opcode == OPCODE_WRITE);
  wire header_read  = take_header & (opcode == OPCODE_READ);
  wire header_bad   = take_header & (opcode != OPCODE_WRITE) & (opcode != OPCODE_READ);

  assign fifo_rd_en = fifo_rd_valid & ~read_busy & ~link_clear;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // An unmarked word without a pending write header is discarded. This
  // resynchronizes on the next packet after any reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      header_addr <= 12'd0;
    end else if (link_clear) begin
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

  // A cfg reset clears the write pointer at once, so the read side can take
  // stale words until the clear request arrives. Every bus cycle passes two
  // stages after the decode register, and the clear empties all three.
  //
  //   edge  after a cfg reset, worst case
  //   E2    changed write pointer leaves its synchronizer
  //   E3    stale word read, its cycle enters decode_*
  //   E3    clear request leaves its synchronizer
  //   E4    clear drops the cycle, bus_* stays empty
  //   E5    last edge at which a clear still drops it
  //   E6    the cycle would reach the registers

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_wr    <= 1'b0;
      decode_rd    <= 1'b0;
      decode_addr  <= 12'd0;
      decode_wdata <= 16'd0;
      decode_badop <= 1'b0;
    end else if (link_clear) begin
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wr    <= 1'b0;
      bus_rd    <= 1'b0;
      bus_addr  <= 12'd0;
      bus_wdata <= 16'd0;
      bus_badop <= 1'b0;
    end else if (link_clear) begin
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
      reg_addr  <= 12'd0;
      reg_wdata <= 16'd0;
      badop_evt <= 1'b0;
    end else if (link_clear) begin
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
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_capture <= 1'b0;
    else if (link_clear)
      read_capture <= 1'b0;
    else
      read_capture <= reg_rd;
  end

  // The response register takes only the core reset, so a cfg reset never
  // withdraws a word that the packer has been offered. reg_addr still holds
  // the read's address, because read_busy stops the FIFO until the capture.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_word  <= 32'd0;
    end else if (read_capture) begin
      resp_valid <= 1'b1;
      resp_word  <= {2'b11, 2'b00, reg_addr, reg_rdata};
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // a held response is never overwritten
  always @(posedge clk) begin
    if (rst_n && read_capture)
      assert (!resp_valid || resp_ready);
  end

  // one bus access per cycle
  always @(posedge clk) begin
    if (rst_n)
      assert (!(reg_wr && reg_rd));
  end

  // one read in flight
  always @(posedge clk) begin
    if (rst_n)
      assert ($onehot0({decode_rd, bus_rd, reg_rd, read_capture}));
  end

  // no FIFO word taken while the link is cleared
  always @(posedge clk) begin
    if (rst_n && link_clear)
      assert (!fifo_rd_en);
  end

  // no bus cycle leaves the last stage in the cycle after a clear
  always @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(link_clear))
      assert (!reg_wr && !reg_rd && !badop_evt && !read_capture);
  end

endmodule
