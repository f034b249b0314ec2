// ===========================================================================
// zsu_config.v : configuration link and its resets
// ===========================================================================

module zsu_config (
  input  wire        core_clk,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        core_rst_sync_n,
  input  wire        cfg_rst_sync_n,
  input  wire        test_mode,

  input  wire [15:0] config_data,
  input  wire        config_valid,
  output wire        config_ready,

  output wire        reg_wr,
  output wire        reg_rd,
  output wire [11:0] reg_addr,
  output wire [15:0] reg_wdata,
  input  wire [15:0] reg_rdata,
  output wire        badop_evt,

  output reg         resp_valid,
  output reg  [31:0] resp_word,
  input  wire        resp_ready
);

  wire        core_link_rst_n;
  wire        link_clear;
  wire        core_hold;
  reg         link_cleared;
  reg         core_link_up;
  wire        cfg_link_up;
  reg         hold_seen;
  reg         link_out_en;

  wire        fifo_wr_en;
  wire [16:0] fifo_wr_data;
  wire [3:0]  fifo_level;
  wire        fifo_rd_en;
  wire [16:0] fifo_rd_data;
  wire        fifo_rd_valid;

  wire        parser_wr;
  wire        parser_rd;
  wire        parser_badop;
  wire        read_capture;
  wire        resp_pending;

  // ---------------------------------------------------------------------------
  // Link resets
  // ---------------------------------------------------------------------------

  // cfg_rst_n clears the link side through a synchronizer without reset, so
  // the parser and the read pointer change only at clock edges.
  zsu_reset_sync u_core_link_reset (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_rst_n)
  );

  zsu_sync_free u_link_clear_sync (
    .clk (core_clk),
    .d   (~core_link_rst_n),
    .q   (link_clear)
  );

  // A core reset holds the link side in the same way. The words in the
  // FIFO stay, and the cfg_clk side goes on accepting words.
  zsu_sync_free u_core_hold_sync (
    .clk (core_clk),
    .d   (~core_rst_sync_n),
    .q   (core_hold)
  );

  // ---------------------------------------------------------------------------
  // Link-up flag
  // ---------------------------------------------------------------------------

  // The clear request can start one edge after the link reset has already
  // released, so the flag waits until a request has been seen and has ended.
  always @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      link_cleared <= 1'b0;
      core_link_up <= 1'b0;
    end else begin
      if (link_clear)
        link_cleared <= 1'b1;
      core_link_up <= link_cleared & ~link_clear;
    end
  end

  zsu_sync #(
    .WIDTH (1)
  ) u_link_up_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (core_link_up),
    .q     (cfg_link_up)
  );

  // ---------------------------------------------------------------------------
  // Link output enable
  // ---------------------------------------------------------------------------

  // The core reset blocks the link side's bus cycles at once. They pass
  // again only after the core hold has been seen out of reset and has
  // ended, so every cycle begun before the reset has been cleared. In test
  // mode the bypassed reset can end before any edge, which the hold never
  // sees, so the enable does not wait for it there.
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      hold_seen   <= 1'b0;
      link_out_en <= 1'b0;
    end else begin
      if (core_hold)
        hold_seen <= 1'b1;
      link_out_en <= (hold_seen | test_mode) & ~core_hold;
    end
  end

  assign reg_wr    = parser_wr & link_out_en;
  assign reg_rd    = parser_rd & link_out_en;
  assign badop_evt = parser_badop & link_out_en;

  // ---------------------------------------------------------------------------
  // Receiver, FIFO and parser
  // ---------------------------------------------------------------------------

  zsu_cfg_receiver u_receiver (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .link_up      (cfg_link_up),
    .config_data  (config_data),
    .config_valid (config_valid),
    .config_ready (config_ready),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_level   (fifo_level)
  );

  zsu_cdc_fifo u_fifo (
    .wr_clk   (cfg_clk),
    .wr_rst_n (cfg_rst_sync_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_level (fifo_level),
    .rd_clk   (core_clk),
    .rd_clear (link_clear),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_valid (fifo_rd_valid)
  );

  zsu_cfg_parser u_parser (
    .clk           (core_clk),
    .link_clear    (link_clear),
    .core_hold     (core_hold),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_valid (fifo_rd_valid),
    .reg_wr        (parser_wr),
    .reg_rd        (parser_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .badop_evt     (parser_badop),
    .read_capture  (read_capture),
    .resp_pending  (resp_pending)
  );

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  // The response register takes only the core reset, so a cfg reset never
  // withdraws a word that the packer has been offered. reg_addr still
  // holds the read's address, because the parser reads no word until the
  // response has been taken.
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      resp_valid <= 1'b0;
      resp_word  <= 32'd0;
    end else if (read_capture && link_out_en) begin
      resp_valid <= 1'b1;
      resp_word  <= {2'b11, 2'b00, reg_addr, reg_rdata};
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  zsu_sync_free u_resp_sync (
    .clk (core_clk),
    .d   (resp_valid),
    .q   (resp_pending)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // ready only after the link side has been cleared
  always @(posedge cfg_clk) begin
    if (cfg_rst_sync_n && config_ready)
      assert (cfg_link_up);
  end

  // a held response is never overwritten
  always @(posedge core_clk) begin
    if (core_rst_sync_n && read_capture && link_out_en)
      assert (!resp_valid || resp_ready);
  end

  // link up only after the link side has been cleared
  always @(posedge core_clk) begin
    if (core_link_rst_n && core_link_up)
      assert (!link_clear);
  end

  // the link side is held before the core side leaves reset
  always @(posedge core_clk) begin
    if (core_rst_sync_n && !hold_seen && !test_mode)
      assert (core_hold);
  end

endmodule
