// ===========================================================================
// gubbio_zsu.v : Gubbio-ZSU zero-suppression block, top level
// ===========================================================================

module gubbio_zsu #(
  parameter TAIL_STAGES = 2
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,

  input  wire [39:0] adc_data,
  input  wire        adc_valid,
  input  wire        adc_first,

  input  wire [63:0] raw_in_data,
  input  wire        raw_in_valid,
  output wire [63:0] raw_out_data,
  output wire        raw_out_valid,

  output wire [31:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,

  input  wire [15:0] config_data,
  input  wire        config_valid,
  output wire        config_ready,

  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,
  input  wire        scan_en,
  input  wire        test_mode
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  zsu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  zsu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'b0;

  // groups of spare cells for metal-only changes; the layout places the
  // last one beside the register block (Design Specification, Section 19.2)
  localparam SPARE_GROUPS = 49;

  // ---------------------------------------------------------------------------
  // Register bus and active settings
  // ---------------------------------------------------------------------------

  wire        reg_wr;
  wire        reg_rd;
  wire [11:0] reg_addr;
  wire [15:0] reg_wdata;
  wire [15:0] reg_rdata_regs;
  wire [15:0] reg_rdata_input;
  wire [15:0] reg_rdata_keep;
  wire [15:0] reg_rdata = reg_rdata_regs | reg_rdata_input | reg_rdata_keep;

  wire        act_run;
  wire        act_load;
  wire [4:0]  act_pre;
  wire [4:0]  act_post;
  wire [3:0]  act_shift;
  wire [29:0] act_zero;
  wire [29:0] act_pole;

  wire        framing_evt;
  wire [3:0]  drop_evt;
  wire [3:0]  trunc_evt;
  wire        badop_evt;
  wire        aligned;

  wire        resp_valid;
  wire [31:0] resp_word;
  wire        resp_ready;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  zsu_config u_config (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .test_mode       (test_mode),
    .config_data     (config_data),
    .config_valid    (config_valid),
    .config_ready    (config_ready),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .badop_evt       (badop_evt),
    .resp_valid      (resp_valid),
    .resp_word       (resp_word),
    .resp_ready      (resp_ready)
  );

  zsu_regs #(
    .TAIL_STAGES (TAIL_STAGES)
  ) u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata_regs),
    .framing_evt (framing_evt),
    .drop_evt    (drop_evt),
    .trunc_evt   (trunc_evt),
    .badop_evt   (badop_evt),
    .aligned     (aligned),
    .act_run     (act_run),
    .act_load    (act_load),
    .act_pre     (act_pre),
    .act_post    (act_post),
    .act_shift   (act_shift),
    .act_zero    (act_zero),
    .act_pole    (act_pole)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  wire [2:0]  slot_group;
  wire [16:0] slot_bin;
  wire        slot_enabled;
  wire        slot_ahead;
  wire        slot_valid;
  wire [59:0] slot_sample;

  zsu_input #(
    .TAIL_STAGES (TAIL_STAGES)
  ) u_input (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .adc_first    (adc_first),
    .act_run      (act_run),
    .act_zero     (act_zero),
    .act_pole     (act_pole),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata_input),
    .framing_evt  (framing_evt),
    .aligned      (aligned),
    .slot_group   (slot_group),
    .slot_bin     (slot_bin),
    .slot_enabled (slot_enabled),
    .slot_ahead   (slot_ahead),
    .slot_valid   (slot_valid),
    .slot_sample  (slot_sample)
  );

  // ---------------------------------------------------------------------------
  // Ring buffer
  // ---------------------------------------------------------------------------

  wire        ring0_wr_en;
  wire [8:0]  ring0_wr_addr;
  wire [31:0] ring0_wr_data;
  wire        ring0_rd_en;
  wire [8:0]  ring0_rd_addr;
  wire [31:0] ring0_rd_data;
  wire        ring1_wr_en;
  wire [8:0]  ring1_wr_addr;
  wire [31:0] ring1_wr_data;
  wire        ring1_rd_en;
  wire [8:0]  ring1_rd_addr;
  wire [31:0] ring1_rd_data;

  wire [59:0] read_sample;
  wire [3:0]  read_valid;
  wire        read_fresh;
  wire        read_next;
  wire [16:0] read_bin;

  zsu_ring u_ringbuf (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .act_pre       (act_pre),
    .slot_group    (slot_group),
    .slot_bin      (slot_bin),
    .slot_enabled  (slot_enabled),
    .slot_valid    (slot_valid),
    .slot_sample   (slot_sample),
    .ring0_wr_en   (ring0_wr_en),
    .ring0_wr_addr (ring0_wr_addr),
    .ring0_wr_data (ring0_wr_data),
    .ring0_rd_en   (ring0_rd_en),
    .ring0_rd_addr (ring0_rd_addr),
    .ring0_rd_data (ring0_rd_data),
    .ring1_wr_en   (ring1_wr_en),
    .ring1_wr_addr (ring1_wr_addr),
    .ring1_wr_data (ring1_wr_data),
    .ring1_rd_en   (ring1_rd_en),
    .ring1_rd_addr (ring1_rd_addr),
    .ring1_rd_data (ring1_rd_data),
    .read_sample   (read_sample),
    .read_valid    (read_valid),
    .read_fresh    (read_fresh),
    .read_next     (read_next),
    .read_bin      (read_bin)
  );

  zsu_sram_512x32 u_ring0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (ring0_wr_en),
    .wr_addr (ring0_wr_addr),
    .wr_data (ring0_wr_data),
    .rd_en   (ring0_rd_en),
    .rd_addr (ring0_rd_addr),
    .rd_data (ring0_rd_data)
  );

  zsu_sram_512x32 u_ring1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (ring1_wr_en),
    .wr_addr (ring1_wr_addr),
    .wr_data (ring1_wr_data),
    .rd_en   (ring1_rd_en),
    .rd_addr (ring1_rd_addr),
    .rd_data (ring1_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Keep decision and baseline tracker
  // ---------------------------------------------------------------------------

  wire [2:0]  asm_group;
  wire [16:0] asm_bin;
  wire [3:0]  asm_keep;
  wire [3:0]  asm_next;
  wire        asm_usable;
  wire [39:0] asm_sample;

  zsu_keep u_keep (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .act_load     (act_load),
    .act_pre      (act_pre),
    .act_post     (act_post),
    .act_shift    (act_shift),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata_keep),
    .slot_group   (slot_group),
    .slot_enabled (slot_enabled),
    .slot_ahead   (slot_ahead),
    .slot_valid   (slot_valid),
    .slot_sample  (slot_sample),
    .read_sample  (read_sample),
    .read_valid   (read_valid),
    .read_fresh   (read_fresh),
    .read_next    (read_next),
    .read_bin     (read_bin),
    .asm_group    (asm_group),
    .asm_bin      (asm_bin),
    .asm_keep     (asm_keep),
    .asm_next     (asm_next),
    .asm_usable   (asm_usable),
    .asm_sample   (asm_sample)
  );

  // ---------------------------------------------------------------------------
  // Burst assembler and banks
  // ---------------------------------------------------------------------------

  wire [223:0] read_pointers;
  wire         desc_release;
  wire [8:0]   desc_written;

  wire         bank0_wr_en;
  wire [8:0]   bank0_wr_addr;
  wire [31:0]  bank0_wr_data;
  wire         bank0_rd_en;
  wire [8:0]   bank0_rd_addr;
  wire [31:0]  bank0_rd_data;
  wire         bank1_wr_en;
  wire [8:0]   bank1_wr_addr;
  wire [31:0]  bank1_wr_data;
  wire         bank1_rd_en;
  wire [8:0]   bank1_rd_addr;
  wire [31:0]  bank1_rd_data;
  wire         bank2_wr_en;
  wire [8:0]   bank2_wr_addr;
  wire [31:0]  bank2_wr_data;
  wire         bank2_rd_en;
  wire [8:0]   bank2_rd_addr;
  wire [31:0]  bank2_rd_data;
  wire         bank3_wr_en;
  wire [8:0]   bank3_wr_addr;
  wire [31:0]  bank3_wr_data;
  wire         bank3_rd_en;
  wire [8:0]   bank3_rd_addr;
  wire [31:0]  bank3_rd_data;

  wire         desc_wr_en;
  wire [7:0]   desc_wr_addr;
  wire [31:0]  desc_wr_data;
  wire         desc_rd_en;
  wire [7:0]   desc_rd_addr;
  wire [31:0]  desc_rd_data;

  zsu_assembler u_assembler (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .asm_group     (asm_group),
    .asm_bin       (asm_bin),
    .asm_keep      (asm_keep),
    .asm_next      (asm_next),
    .asm_usable    (asm_usable),
    .asm_sample    (asm_sample),
    .read_pointers (read_pointers),
    .desc_release  (desc_release),
    .desc_written  (desc_written),
    .bank0_wr_en   (bank0_wr_en),
    .bank0_wr_addr (bank0_wr_addr),
    .bank0_wr_data (bank0_wr_data),
    .bank1_wr_en   (bank1_wr_en),
    .bank1_wr_addr (bank1_wr_addr),
    .bank1_wr_data (bank1_wr_data),
    .bank2_wr_en   (bank2_wr_en),
    .bank2_wr_addr (bank2_wr_addr),
    .bank2_wr_data (bank2_wr_data),
    .bank3_wr_en   (bank3_wr_en),
    .bank3_wr_addr (bank3_wr_addr),
    .bank3_wr_data (bank3_wr_data),
    .desc_wr_en    (desc_wr_en),
    .desc_wr_addr  (desc_wr_addr),
    .desc_wr_data  (desc_wr_data),
    .drop_evt      (drop_evt),
    .trunc_evt     (trunc_evt)
  );

  zsu_sram_512x32 u_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (bank0_wr_en),
    .wr_addr (bank0_wr_addr),
    .wr_data (bank0_wr_data),
    .rd_en   (bank0_rd_en),
    .rd_addr (bank0_rd_addr),
    .rd_data (bank0_rd_data)
  );

  zsu_sram_512x32 u_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (bank1_wr_en),
    .wr_addr (bank1_wr_addr),
    .wr_data (bank1_wr_data),
    .rd_en   (bank1_rd_en),
    .rd_addr (bank1_rd_addr),
    .rd_data (bank1_rd_data)
  );

  zsu_sram_512x32 u_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (bank2_wr_en),
    .wr_addr (bank2_wr_addr),
    .wr_data (bank2_wr_data),
    .rd_en   (bank2_rd_en),
    .rd_addr (bank2_rd_addr),
    .rd_data (bank2_rd_data)
  );

  zsu_sram_512x32 u_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (bank3_wr_en),
    .wr_addr (bank3_wr_addr),
    .wr_data (bank3_wr_data),
    .rd_en   (bank3_rd_en),
    .rd_addr (bank3_rd_addr),
    .rd_data (bank3_rd_data)
  );

  zsu_sram_256x32 u_desc (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data),
    .rd_en   (desc_rd_en),
    .rd_addr (desc_rd_addr),
    .rd_data (desc_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Packer and output stream
  // ---------------------------------------------------------------------------

  zsu_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .desc_written  (desc_written),
    .desc_release  (desc_release),
    .desc_rd_en    (desc_rd_en),
    .desc_rd_addr  (desc_rd_addr),
    .desc_rd_data  (desc_rd_data),
    .bank0_rd_en   (bank0_rd_en),
    .bank0_rd_addr (bank0_rd_addr),
    .bank0_rd_data (bank0_rd_data),
    .bank1_rd_en   (bank1_rd_en),
    .bank1_rd_addr (bank1_rd_addr),
    .bank1_rd_data (bank1_rd_data),
    .bank2_rd_en   (bank2_rd_en),
    .bank2_rd_addr (bank2_rd_addr),
    .bank2_rd_data (bank2_rd_data),
    .bank3_rd_en   (bank3_rd_en),
    .bank3_rd_addr (bank3_rd_addr),
    .bank3_rd_data (bank3_rd_data),
    .read_pointers (read_pointers),
    .resp_valid    (resp_valid),
    .resp_word     (resp_word),
    .resp_ready    (resp_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

  // ---------------------------------------------------------------------------
  // Spare cells
  // ---------------------------------------------------------------------------

  genvar group;

  generate
    for (group = 0; group < SPARE_GROUPS; group = group + 1) begin : g_spare
      zsu_spare_group u_group (
        .clk     (core_clk),
        .scan_en (scan_en)
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Raw bus
  // ---------------------------------------------------------------------------

  zsu_raw u_raw (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .raw_in_data   (raw_in_data),
    .raw_in_valid  (raw_in_valid),
    .raw_out_data  (raw_out_data),
    .raw_out_valid (raw_out_valid)
  );

endmodule
