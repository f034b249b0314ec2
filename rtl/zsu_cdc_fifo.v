// ===========================================================================
// zsu_cdc_fifo.v : configuration FIFO, cfg_clk to core_clk
// ===========================================================================

module zsu_cdc_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_en,
  input  wire [16:0] wr_data,
  output wire [3:0]  wr_level,

  input  wire        rd_clk,
  input  wire        rd_clear,
  input  wire        rd_en,
  output wire [16:0] rd_data,
  output wire        rd_valid
);

  reg  [16:0] storage [0:7];

  reg  [3:0]  wr_binary;
  reg  [3:0]  wr_gray;
  wire [3:0]  wr_binary_next = wr_binary + 4'd1;
  wire [3:0]  rd_gray_synced;
  wire [3:0]  rd_binary_synced;

  reg  [3:0]  rd_binary;
  reg  [3:0]  rd_gray;
  wire [3:0]  rd_binary_next = rd_binary + 4'd1;
  wire [3:0]  wr_gray_synced;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 4'd0;
      wr_gray   <= 4'd0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage has no reset; a word is read only behind the write pointer
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en)
      storage[wr_binary[2:0]] <= wr_data;
  end

  zsu_sync #(
    .WIDTH (4)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign rd_binary_synced[3] = rd_gray_synced[3];
  assign rd_binary_synced[2] = rd_binary_synced[3] ^ rd_gray_synced[2];
  assign rd_binary_synced[1] = rd_binary_synced[2] ^ rd_gray_synced[1];
  assign rd_binary_synced[0] = rd_binary_synced[1] ^ rd_gray_synced[0];

  assign wr_level = wr_binary - rd_binary_synced;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // The read side has no asynchronous reset, so neither reset can leave
  // the read pointer half updated. The link clear acts at least once after
  // the synchronizer has settled on the cleared write pointer, and no word
  // is written before config_ready, which waits for the clear to end, so
  // both pointers leave the clear at zero.
  zsu_sync_free #(
    .WIDTH (4)
  ) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= 4'd0;
      rd_gray   <= 4'd0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_valid = (rd_gray != wr_gray_synced);
  assign rd_data  = storage[rd_binary[2:0]];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // never written when full
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en)
      assert (wr_level < 4'd8);
  end

  // never read when empty
  always @(posedge rd_clk) begin
    if (rd_en)
      assert (rd_valid);
  end

  // never read while the link is cleared
  always @(posedge rd_clk) begin
    if (rd_clear)
      assert (!rd_en);
  end

  // empty when the link clear ends
  always @(posedge rd_clk) begin
    if ($past(rd_clear) && !rd_clear)
      assert (!rd_valid);
  end

endmodule
