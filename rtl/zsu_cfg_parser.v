// ===========================================================================
// zsu_cfg_parser.v : configuration packet parser and register bus
// ===========================================================================

module zsu_cfg_parser (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_rst_n,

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

  wire        marked = fifo_rd_data[16];
  wire [1:0]  opcode = fifo_rd_data[15:14];

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // one read at a time, and none while a response waits for the packer
  wire read_busy    = reg_rd | read_capture | (resp_valid & ~resp_ready);

  wire take_header  = fifo_rd_en & marked;
  wire take_data    = fifo_rd_en & ~marked & expect_data;
  wire header_write = take_header & (opcode == OPCODE_WRITE);
  wire header_read  = take_header & (opcode == OPCODE_READ);
  wire header_bad   = take_header & (opcode != OPCODE_WRITE) & (opcode != OPCODE_READ);

  assign fifo_rd_en = fifo_rd_valid & ~read_busy;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // An unmarked word without a pending write header is discarded. This
  // resynchronizes on the next packet after any reset.
  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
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

  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reg_wr       <= 1'b0;
      reg_rd       <= 1'b0;
      reg_addr     <= 12'd0;
      reg_wdata    <= 16'd0;
      badop_evt    <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      reg_wr       <= take_data;
      reg_rd       <= header_read;
      badop_evt    <= header_bad;
      read_capture <= reg_rd;

      if (take_data) begin
        reg_addr  <= header_addr;
        reg_wdata <= fifo_rd_data[15:0];
      end else if (header_read) begin
        reg_addr  <= fifo_rd_data[11:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  // The response register takes only the core reset, so a cfg reset never
  // withdraws a word that the packer has been offered.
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
    if (rst_n && link_rst_n && read_capture)
      assert (!resp_valid || resp_ready);
  end

  // one bus access per cycle
  always @(posedge clk) begin
    if (rst_n && link_rst_n)
      assert (!(reg_wr && reg_rd));
  end

endmodule
