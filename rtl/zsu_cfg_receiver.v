// ===========================================================================
// zsu_cfg_receiver.v : configuration stream receiver, cfg_clk side
// ===========================================================================

module zsu_cfg_receiver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_up,

  input  wire [15:0] config_data,
  input  wire        config_valid,
  output reg         config_ready,

  output wire        fifo_wr_en,
  output wire [16:0] fifo_wr_data,
  input  wire [3:0]  fifo_level
);

  reg  [15:0] capture_data;
  reg         capture_valid;
  reg         capture_ready;
  reg         expect_first;

  wire        word_valid = capture_valid & capture_ready;
  wire [3:0]  committed  = fifo_level + {3'd0, word_valid} + {3'd0, config_ready};

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= 16'd0;
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_data  <= config_data;
      capture_valid <= config_valid;
      capture_ready <= config_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  // Room is kept for the captured word and for one more accepted at the
  // next edge, since config_ready comes from a register. Only cfg_rst_n
  // clears it, so a core reset never takes back a word that the decoder
  // has seen accepted.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_ready <= 1'b0;
    else
      config_ready <= link_up & (committed < 4'd8);
  end

  // ---------------------------------------------------------------------------
  // Packet boundaries
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      expect_first <= 1'b1;
    else if (word_valid)
      expect_first <= ~expect_first | (capture_data[15:14] != 2'b01);
  end

  assign fifo_wr_en   = word_valid;
  assign fifo_wr_data = {expect_first, capture_data};

endmodule
