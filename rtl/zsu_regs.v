// ===========================================================================
// zsu_regs.v : global registers, active settings and status counters
// ===========================================================================

module zsu_regs #(
  parameter TAIL_STAGES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_wr,
  input  wire        reg_rd,
  input  wire [11:0] reg_addr,
  input  wire [15:0] reg_wdata,
  output reg  [15:0] reg_rdata,

  input  wire        framing_evt,
  input  wire [3:0]  drop_evt,
  input  wire [3:0]  trunc_evt,
  input  wire        badop_evt,
  input  wire        aligned,

  output wire        act_run,
  output wire        act_load,
  output reg  [4:0]  act_pre,
  output reg  [4:0]  act_post,
  output reg  [3:0]  act_shift,
  output wire [29:0] act_zero,
  output wire [29:0] act_pole
);

  localparam [11:0] ADDR_CTRL      = 12'h000;
  localparam [11:0] ADDR_PRE       = 12'h001;
  localparam [11:0] ADDR_POST      = 12'h002;
  localparam [11:0] ADDR_SHIFT     = 12'h003;
  localparam [11:0] ADDR_STATUS    = 12'h004;
  localparam [11:0] ADDR_PARAMS    = 12'h005;
  localparam [11:0] ADDR_REVISION  = 12'h006;
  localparam [11:0] ADDR_ZERO0     = 12'h008;
  localparam [11:0] ADDR_POLE0     = 12'h009;
  localparam [11:0] ADDR_ZERO1     = 12'h00A;
  localparam [11:0] ADDR_POLE1     = 12'h00B;
  localparam [11:0] ADDR_ZERO2     = 12'h00C;
  localparam [11:0] ADDR_POLE2     = 12'h00D;
  localparam [11:0] ADDR_DROPPED   = 12'h010;
  localparam [11:0] ADDR_TRUNCATED = 12'h011;
  localparam [11:0] ADDR_FRAMING   = 12'h012;
  localparam [11:0] ADDR_BADOP     = 12'h013;

  localparam [15:0] PARAMS_VALUE   = TAIL_STAGES;
  localparam [15:0] REVISION_VALUE = 16'h0200;

  reg         ctrl_run;
  reg         run_enable;
  reg  [4:0]  drain_count;
  reg  [4:0]  pre;
  reg  [4:0]  post;
  reg  [3:0]  shift;
  reg  [15:0] dropped;
  reg  [15:0] truncated;
  reg  [15:0] framing;
  reg  [15:0] badop;

  wire [29:0] zero_bits;
  wire [29:0] pole_bits;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      pre      <= 5'd0;
      post     <= 5'd0;
      shift    <= 4'd4;
    end else if (reg_wr) begin
      if (reg_addr == ADDR_CTRL)
        ctrl_run <= reg_wdata[0];
      if (reg_addr == ADDR_PRE)
        pre <= reg_wdata[4:0];
      if (reg_addr == ADDR_POST)
        post <= reg_wdata[4:0];
      if (reg_addr == ADDR_SHIFT)
        shift <= reg_wdata[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Internal run enable
  // ---------------------------------------------------------------------------

  // The enable follows CTRL[0] but stays low for 32 cycles after each fall,
  // so every slot of the old run has left the keep unit before the active
  // copies reload. The pipeline up to the keep unit is shorter than that.
  localparam [4:0] DRAIN_LAST = 5'd31;

  wire ctrl_write = reg_wr & (reg_addr == ADDR_CTRL);
  wire ctrl_next  = ctrl_write ? reg_wdata[0] : ctrl_run;
  wire drained    = (drain_count == 5'd0);
  wire run_rise   = ctrl_next & ~run_enable & drained;
  wire run_fall   = ~ctrl_next & run_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable  <= 1'b0;
      drain_count <= 5'd0;
    end else begin
      run_enable <= ctrl_next & (run_enable | drained);

      if (run_fall)
        drain_count <= DRAIN_LAST;
      else if (!drained)
        drain_count <= drain_count - 5'd1;
    end
  end

  assign act_run  = run_enable;
  assign act_load = run_rise;

  // ---------------------------------------------------------------------------
  // Active copies
  // ---------------------------------------------------------------------------

  // loaded as the internal run enable rises
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_pre   <= 5'd0;
      act_post  <= 5'd0;
      act_shift <= 4'd4;
    end else if (run_rise) begin
      act_pre   <= pre;
      act_post  <= post;
      act_shift <= shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail coefficients
  // ---------------------------------------------------------------------------

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_stage
      if (k < TAIL_STAGES) begin : g_used
        reg [9:0] zero;
        reg [9:0] pole;
        reg [9:0] act_zero_stage;
        reg [9:0] act_pole_stage;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            zero <= 10'd0;
            pole <= 10'd0;
          end else if (reg_wr) begin
            if (reg_addr == ADDR_ZERO0 + 2 * k)
              zero <= reg_wdata[9:0];
            if (reg_addr == ADDR_POLE0 + 2 * k)
              pole <= reg_wdata[9:0];
          end
        end

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            act_zero_stage <= 10'd0;
            act_pole_stage <= 10'd0;
          end else if (run_rise) begin
            act_zero_stage <= zero;
            act_pole_stage <= pole;
          end
        end

        assign zero_bits[10*k+9:10*k] = zero;
        assign pole_bits[10*k+9:10*k] = pole;
        assign act_zero[10*k+9:10*k]  = act_zero_stage;
        assign act_pole[10*k+9:10*k]  = act_pole_stage;
      end else begin : g_absent
        assign zero_bits[10*k+9:10*k] = 10'd0;
        assign pole_bits[10*k+9:10*k] = 10'd0;
        assign act_zero[10*k+9:10*k]  = 10'd0;
        assign act_pole[10*k+9:10*k]  = 10'd0;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  wire [2:0]  drop_count  = {2'd0, drop_evt[0]} + {2'd0, drop_evt[1]}
                          + {2'd0, drop_evt[2]} + {2'd0, drop_evt[3]};
  wire [2:0]  trunc_count = {2'd0, trunc_evt[0]} + {2'd0, trunc_evt[1]}
                          + {2'd0, trunc_evt[2]} + {2'd0, trunc_evt[3]};

  wire [16:0] dropped_sum   = {1'b0, dropped} + {14'd0, drop_count};
  wire [16:0] truncated_sum = {1'b0, truncated} + {14'd0, trunc_count};
  wire [16:0] framing_sum   = {1'b0, framing} + {16'd0, framing_evt};
  wire [16:0] badop_sum     = {1'b0, badop} + {16'd0, badop_evt};

  // a write clears a counter and counts the events of its own cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped   <= 16'd0;
      truncated <= 16'd0;
      framing   <= 16'd0;
      badop     <= 16'd0;
    end else begin
      if (reg_wr && reg_addr == ADDR_DROPPED)
        dropped <= {13'd0, drop_count};
      else
        dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];

      if (reg_wr && reg_addr == ADDR_TRUNCATED)
        truncated <= {13'd0, trunc_count};
      else
        truncated <= truncated_sum[16] ? 16'hFFFF : truncated_sum[15:0];

      if (reg_wr && reg_addr == ADDR_FRAMING)
        framing <= {15'd0, framing_evt};
      else
        framing <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];

      if (reg_wr && reg_addr == ADDR_BADOP)
        badop <= {15'd0, badop_evt};
      else
        badop <= badop_sum[16] ? 16'hFFFF : badop_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  wire [15:0] revision;

  zsu_revision #(
    .VALUE (REVISION_VALUE)
  ) u_revision (
    .revision (revision)
  );

  reg [15:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_CTRL:      read_value = {15'd0, ctrl_run};
      ADDR_PRE:       read_value = {11'd0, pre};
      ADDR_POST:      read_value = {11'd0, post};
      ADDR_SHIFT:     read_value = {12'd0, shift};
      ADDR_STATUS:    read_value = {14'd0, run_enable, aligned};
      ADDR_PARAMS:    read_value = PARAMS_VALUE;
      ADDR_REVISION:  read_value = revision;
      ADDR_ZERO0:     read_value = {6'd0, zero_bits[9:0]};
      ADDR_POLE0:     read_value = {6'd0, pole_bits[9:0]};
      ADDR_ZERO1:     read_value = {6'd0, zero_bits[19:10]};
      ADDR_POLE1:     read_value = {6'd0, pole_bits[19:10]};
      ADDR_ZERO2:     read_value = {6'd0, zero_bits[29:20]};
      ADDR_POLE2:     read_value = {6'd0, pole_bits[29:20]};
      ADDR_DROPPED:   read_value = dropped;
      ADDR_TRUNCATED: read_value = truncated;
      ADDR_FRAMING:   read_value = framing;
      ADDR_BADOP:     read_value = badop;
      default:        read_value = 16'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rdata <= 16'd0;
    else if (reg_rd)
      reg_rdata <= read_value;
    else
      reg_rdata <= 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // internal run enable only under CTRL[0]
  always @(posedge clk) begin
    if (rst_n && run_enable)
      assert (ctrl_run);
  end

  // internal run enable low through the drain
  always @(posedge clk) begin
    if (rst_n && !drained)
      assert (!run_enable);
  end

endmodule
