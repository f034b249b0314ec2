// ===========================================================================
// zsu_config.v : configuration link and its resets
// ===========================================================================

module zsu_config (
  input  wire        core_clk,
  input  wire        cfg_clk,
  input  wire        core_rst_n,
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

  output wire        resp_valid,
  output wire [31:0] resp_word,
  input  wire        resp_ready
);

  wire        cfg_link_rst_n;
  wire        core_link_rst_n;
  wire        link_clear_n;
  wire        link_clear = ~link_clear_n;
  reg         link_cleared;
  reg         core_link_up;
  wire        cfg_link_up;

  wire        fifo_wr_en;
  wire [16:0] fifo_wr_data;
  wire [3:0]  fifo_level;
  wire        fifo_rd_en;
  wire [16:0] fifo_rd_data;
  wire        fifo_rd_valid;

  // ---------------------------------------------------------------------------
  // Link resets
  // ---------------------------------------------------------------------------

  // Either reset clears the link. Each side is released on its own clock, so
  // a pulse shorter than a clock period still reaches both.
  wire link_rst_raw_n = core_rst_n & cfg_rst_n;

  zsu_reset_sync u_cfg_link_reset (
    .clk       (cfg_clk),
    .rst_n_in  (link_rst_raw_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_link_rst_n)
  );

  zsu_reset_sync u_core_link_reset (
    .clk       (core_clk),
    .rst_n_in  (link_rst_raw_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_rst_n)
  );

  // The core side clears its part of the link only at a clock edge, so a
  // cfg reset never stops the parser halfway through a register write. The
  // request is held through a core reset and until the link reset has
  // crossed the synchronizer.
  zsu_sync #(
    .WIDTH (1)
  ) u_link_clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (core_link_rst_n),
    .q     (link_clear_n)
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
    .rst_n (cfg_link_rst_n),
    .d     (core_link_up),
    .q     (cfg_link_up)
  );

  // ---------------------------------------------------------------------------
  // Receiver, FIFO and parser
  // ---------------------------------------------------------------------------

  zsu_cfg_receiver u_receiver (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .link_rst_n   (cfg_link_rst_n),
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
    .wr_rst_n (cfg_link_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_level (fifo_level),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (link_clear),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_valid (fifo_rd_valid)
  );

  zsu_cfg_parser u_parser (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .link_clear    (link_clear),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_valid (fifo_rd_valid),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .badop_evt     (badop_evt),
    .resp_valid    (resp_valid),
    .resp_word     (resp_word),
    .resp_ready    (resp_ready)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // ready only after the core release has crossed
  always @(posedge cfg_clk) begin
    if (cfg_link_rst_n && config_ready)
      assert (cfg_link_up);
  end

  // a core reset clears the link through the synchronizer's own reset, so
  // the constraints leave its data pin unbounded from core_rst_n
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      assert (link_clear);
  end

  // link up only after the core side has been cleared
  always @(posedge core_clk) begin
    if (core_rst_sync_n && core_link_up)
      assert (!link_clear);
  end

endmodule
