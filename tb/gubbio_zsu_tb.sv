// ===========================================================================
// gubbio_zsu_tb.sv : self-checking Gubbio-ZSU top-level testbench
// ===========================================================================

`timescale 1ns / 1ps

module gubbio_zsu_tb;

  import zsu_model_pkg::*;

  localparam int SCENE_BINS  = 4096;
  localparam int RELEASE_EDGES = 3;
  localparam int READY_CYCLES  = 8;
  localparam int MAX_ERRORS  = 20;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        cfg_rst_n    = 1'b0;
  logic [39:0] adc_data     = '0;
  logic        adc_valid    = 1'b0;
  logic        adc_first    = 1'b0;
  logic [63:0] raw_in_data  = '0;
  logic        raw_in_valid = 1'b0;
  logic        out_ready    = 1'b0;
  logic [15:0] config_data  = '0;
  logic        config_valid = 1'b0;
  logic [15:0] scan_in      = '0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  wire  [31:0] out_data;
  wire         out_valid;
  wire  [63:0] raw_out_data;
  wire         raw_out_valid;
  wire         config_ready;
  wire  [15:0] scan_out;

  gubbio_zsu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_first     (adc_first),
    .raw_in_data   (raw_in_data),
    .raw_in_valid  (raw_in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .raw_out_data  (raw_out_data),
    .raw_out_valid (raw_out_valid),
    .config_data   (config_data),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------

  zsu_model    model = new();
  // the same model with the last per-channel write acting one valid slot later
  zsu_model    model_alt;
  // set while a stretch of the stream runs with the model not stepped
  bit          model_held;
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 12.5;
  real         cfg_period  = 25.1;
  bit          clocks_on = 1'b1;
  bit          core_stop = 1'b0;
  bit          checks_on = 1'b0;
  int          errors;
  longint      cycle;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  // -------------------------------------------------------------------------
  // Random streams, one per process so both simulators draw alike
  // -------------------------------------------------------------------------

  class random_stream;
    bit [31:0] state;

    function new(int unsigned seed, int unsigned salt);
      state = seed * 32'h9E3779B9 + salt * 32'h85EBCA6B + 32'h2545F491;
      void'(word());
    endfunction

    function bit [31:0] word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int high, int low);
      if (high < low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction
  endclass

  random_stream port_draw;
  random_stream cfg_draw;
  random_stream scene_draw;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    port_draw   = new(seed, 1);
    cfg_draw    = new(seed, 2);
    scene_draw  = new(seed, 3);
  end

  // core_stop holds core_clk low, after it has finished a high phase
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period / 2.0);
    forever begin
      if (clocks_on && !(core_stop && core_clk === 1'b0))
        core_clk = ~core_clk;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      if (clocks_on)
        cfg_clk = ~cfg_clk;
      #(cfg_period / 2.0);
    end
  end

  always @(negedge core_clk)
    cycle++;

  // watchdog, moved out by the long stretches
  realtime watchdog_ns = 5_000_000;

  initial begin
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    $display("BENCH FAIL watchdog: run %s did not finish", test_name);
    $finish;
  end

  always @(posedge core_clk)
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end

  // -------------------------------------------------------------------------
  // ADC stream
  // -------------------------------------------------------------------------

  int  scene [SCENE_BINS][CHANNELS];
  bit  scene_gap [SCENE_BINS][8];
  bit  scene_stray [SCENE_BINS][8];
  int  bench_pedestal [CHANNELS];
  int  bench_level = 20;
  int  noise = 15;

  int  adc_bin;
  int  adc_group;
  bit  adc_hold = 1'b1;
  longint hold_cycle;
  int  adc_resume_bin;
  int  adc_stop_bin = 32'h7FFF_FFFF;
  bit  adc_skip;
  longint adc_step;
  longint adc_skip_step = -1;
  int  measure_from = -1;
  int  measure_to = -1;
  bit  measure_now;
  // framing errors still to give, one every ten slots from error_step
  int  error_count = 0;
  longint error_step = -1;

  always @(negedge core_clk) begin
    bit valid;
    int slot;
    if (error_count > 0 && adc_step == error_step) begin
      adc_skip      = 1'b1;
      adc_skip_step = adc_step + 9;
      error_step    = adc_step + 10;
      error_count--;
    end
    if (adc_skip || adc_step == adc_skip_step) begin
      adc_skip  = 1'b0;
      adc_group = 0;
      adc_bin++;
    end
    adc_step++;
    slot  = adc_bin % SCENE_BINS;
    valid = !adc_hold && adc_bin >= adc_resume_bin && adc_bin < adc_stop_bin &&
            !scene_gap[slot][adc_group];
    adc_valid = valid;
    adc_first = (adc_group == 0) || scene_stray[slot][adc_group];
    for (int lane = 0; lane < 4; lane++)
      adc_data[10 * lane +: 10] = 10'(scene[slot][4 * adc_group + lane]);
    measure_now  = adc_bin >= measure_from && adc_bin < measure_to;
    adc_group++;
    if (adc_group == 8) begin
      adc_group = 0;
      adc_bin++;
    end
  end

  // -------------------------------------------------------------------------
  // Raw bus and output handshake
  // -------------------------------------------------------------------------

  int  ready_mode;
  int  ready_high_percent = 70;
  bit  ready_state = 1'b1;

  always @(negedge core_clk) begin
    raw_in_valid = port_draw.range(1, 0);
    raw_in_data  = {port_draw.word(), port_draw.word()};
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = 1'b0;
      default: begin
        if (port_draw.range(99, 0) < 12)
          ready_state = port_draw.range(99, 0) < ready_high_percent;
        out_ready = ready_state;
      end
    endcase
  end

  logic [64:0] raw_history [2];
  logic [63:0] raw_last;
  bit          raw_known;
  int          since_release;

  // The ports are taken from the third edge after core_rst_n rises, so the
  // model steps from there and earlier raw words are expected to vanish. In
  // test_mode the synchronizers pass the reset through, and the first edge
  // takes them.
  always @(posedge core_clk) begin
    bit taken;
    if (core_rst_n !== 1'b1)
      since_release = 0;
    else if (since_release < 1000)
      since_release++;
    taken = core_rst_n === 1'b1 && since_release >= (test_mode ? 1 : RELEASE_EDGES);

    if (checks_on && core_rst_n === 1'b1 && !model_held) begin
      model.step(adc_valid && taken, adc_first && taken, adc_data, cycle, measure_now);
      if (model_alt != null)
        model_alt.step(adc_valid && taken, adc_first && taken, adc_data, cycle, measure_now);
    end

    if (checks_on) begin
      if (core_rst_n !== 1'b1) begin
        if (raw_out_valid !== 1'b0)
          fail("raw_out_valid is not low during core reset");
        if (out_valid !== 1'b0)
          fail("out_valid is not low during core reset");
        raw_known = 1'b0;
      end else begin
        if ($isunknown(out_valid) || $isunknown(raw_out_valid))
          fail("unknown out_valid or raw_out_valid");
        if (out_valid === 1'b1 && $isunknown(out_data))
          fail($sformatf("unknown bit in out_data %h", out_data));
        if (raw_out_valid !== raw_history[1][64])
          fail($sformatf("raw_out_valid %b, raw_in_valid taken two cycles before %b", raw_out_valid,
                         raw_history[1][64]));
        if (raw_out_valid === 1'b1 && raw_out_data !== raw_history[1][63:0])
          fail($sformatf("raw bus: got %h, sent two cycles before %h", raw_out_data,
                         raw_history[1][63:0]));
        if (raw_out_valid === 1'b0 && raw_known && raw_out_data !== raw_last)
          fail($sformatf("raw_out_data moved to %h while raw_out_valid was low, last word %h",
                         raw_out_data, raw_last));
        if (raw_out_valid === 1'b1) begin
          raw_last  = raw_out_data;
          raw_known = 1'b1;
        end
      end
    end

    // core reset clears the words in flight
    if (core_rst_n !== 1'b1) begin
      raw_history[0][64] = 1'b0;
      raw_history[1][64] = 1'b0;
    end
    raw_history[1] = raw_history[0];
    raw_history[0] = {raw_in_valid === 1'b1 && taken, raw_in_data};
  end

  // config_ready is low while cfg_rst_n is asserted, and a core reset leaves it alone
  always @(posedge cfg_clk)
    if (checks_on && cfg_rst_n !== 1'b1 && config_ready !== 1'b0)
      fail("config_ready is not low during a configuration reset");

  always @(negedge cfg_rst_n) begin
    #1;
    if (checks_on && config_ready !== 1'b0)
      fail("config_ready did not fall with the configuration reset");
  end

  always @(posedge cfg_clk)
    if (checks_on && cfg_rst_n === 1'b1 && $isunknown(config_ready))
      fail("unknown config_ready");

  realtime cfg_edge_time = -1.0;

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  always @(config_ready)
    if (checks_on && cfg_rst_n === 1'b1 && $realtime != cfg_edge_time)
      fail($sformatf("config_ready changed to %b between cfg_clk edges, %0.2f ns after the last",
                     config_ready, $realtime - cfg_edge_time));

  // config_ready up within eight cfg_clk edges of the configuration reset's
  // release, while core_clk runs
  int  ready_edges;
  bit  ready_seen;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1 || core_stop) begin
      ready_edges = 0;
      ready_seen  = 1'b0;
    end else if (ready_edges <= READY_CYCLES) begin
      ready_edges++;
      if (ready_edges > 1 && config_ready === 1'b1)
        ready_seen = 1'b1;
      if (checks_on && ready_edges == READY_CYCLES + 1 && !ready_seen)
        fail($sformatf("config_ready not up %0d cfg_clk cycles after the configuration reset",
                       READY_CYCLES));
    end
  end

  // -------------------------------------------------------------------------
  // Configuration stream
  // -------------------------------------------------------------------------

  int  cfg_gap_max;
  longint read_now;
  int  cfg_resets;
  int  cfg_words;
  int  words_taken;

  // Packets as the receiver's tracker frames them. A core reset decides for
  // each whether it is lost, executed after the reset, or either (free).
  class link_packet;
    longint word;
    bit [1:0] opcode;
    int     address;
    int     data;
    int     other;
    bit     capture;
    bit     split;
    bit     complete;
    int     status;
    int     outcome;
    bit     timed;
    longint landing = -1;
  endclass

  int          response_record [$];
  int          response_address [$];
  int          response_value [$];
  int          response_other [$];
  bit          response_capture [$];
  link_packet  response_packet [$];
  bit          response_optional [$];

  localparam int REQUEST_WRITE  = 0;
  localparam int REQUEST_READ   = 1;
  localparam int REQUEST_BAD    = 2;
  localparam int REQUEST_HEADER = 3;
  localparam int REQUEST_PARAMS = 4;
  localparam int REQUEST_ORPHAN = 5;
  localparam int REQUEST_SPLIT  = 6;

  int  request_kind [$];
  int  request_address [$];
  int  request_data [$];
  int  request_other [$];
  bit  cfg_busy;
  bit  ready_fell;

  always @(posedge cfg_clk)
    if (core_rst_n === 1'b1 && cfg_rst_n === 1'b1 && config_ready === 1'b0)
      ready_fell = 1'b1;

  function automatic void expect_response(int address, int value, int other = -1,
                                          bit capture = 1'b0, link_packet packet = null,
                                          bit optional = 1'b0);
    response_address.push_back(address);
    response_value.push_back(value);
    response_other.push_back(other);
    response_capture.push_back(capture);
    response_packet.push_back(packet);
    response_optional.push_back(optional);
  endfunction

  // -------------------------------------------------------------------------
  // Decoder's view of config_ready
  // -------------------------------------------------------------------------

  // The decoder's flop sees config_ready as it stood at the end of the 10 ns
  // output budget before its edge. A change inside those 10 ns reaches the
  // block's own capture at that edge but not the decoder, so the two would
  // disagree on whether the word was taken.
  localparam real READY_BUDGET_NS = 10.0;

  realtime ready_change_time [$];
  logic    ready_change_value [$];

  always @(config_ready) begin
    ready_change_time.push_back($realtime);
    ready_change_value.push_back(config_ready);
    if (ready_change_time.size() > 8) begin
      void'(ready_change_time.pop_front());
      void'(ready_change_value.pop_front());
    end
  end

  function automatic logic decoder_ready();
    logic value;
    value = 1'bx;
    foreach (ready_change_time[i])
      if (ready_change_time[i] <= $realtime - READY_BUDGET_NS)
        value = ready_change_value[i];
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Link words and packets
  // -------------------------------------------------------------------------

  zsu_link     link = new();
  link_packet  link_packets [$];
  link_packet  link_free [$];
  link_packet  link_open;
  bit          link_first = 1'b1;
  bit          link_waiting;
  longint      link_first_edge;
  int          link_free_count;
  int          link_lost_count;
  int          link_kept_count;
  int          link_free_executed;
  longint      decoder_words;
  longint      block_words;

  // what the driver knows of the header that it offers
  int          note_other = -1;
  bit          note_capture;
  bit          note_split;
  bit          note_timed;

  function automatic void link_apply(link_packet packet);
    case (packet.opcode)
      2'b01: begin
        model.link_landing = packet.landing;
        if (model_alt != null)
          model_alt.link_landing = packet.landing;

        // a timed per-channel write was split by its sender at the planned slot
        if (packet.timed && read_edges(packet.address) > 0)
          return;

        model.reads_waiting = response_address.size();
        if (model_alt != null) begin
          model_alt.reads_waiting = response_address.size();
          model_alt.write_register(packet.address, 16'(packet.data));
        end
        if (packet.split) begin
          model_alt = new model;
          model_alt.own_open_bursts();
          out_burst_alt = out_burst;
          model.write_channel(packet.address, 16'(packet.data), 0);
          model_alt.write_channel(packet.address, 16'(packet.data), 1);
        end else
          model.write_register(packet.address, 16'(packet.data));
      end
      2'b10: begin
        int other;
        other               = packet.other;
        model.reads_waiting = response_address.size();
        read_now            = model.now;
        if (other < 0)
          other = model.read_other(packet.address);
        if (other < 0)
          other = link_free_value(packet.address);
        expect_response(packet.address, model.read_register(packet.address), other, packet.capture,
                        packet);
      end
      default: begin
        model.bad_opcode();
        if (model_alt != null)
          model_alt.bad_opcode();
      end
    endcase
  endfunction

  // the value that an unresolved free write would leave, or -1
  function automatic int link_free_value(int address);
    int value;
    value = -1;
    foreach (link_free[i])
      if (link_free[i].opcode == 2'b01 && link_free[i].complete && link_free[i].address == address &&
          link_free[i].outcome < 0)
        value = int'(16'(link_free[i].data) & model.field_mask(address));
    return value;
  endfunction

  function automatic void link_done(link_packet packet);
    packet.complete = 1'b1;
    if (!link_waiting && packet.status == LINK_KEPT)
      link_apply(packet);
  endfunction

  // The receiver marks a word as first unless it follows a write header. The
  // word enters the FIFO at the next cfg_clk edge.
  function automatic void link_word(bit [15:0] word);
    longint number;
    number = link.write($realtime + cfg_period, link_first && word[15:14] == 2'b10);
    if (link_first) begin
      link_packet packet;
      packet         = new();
      packet.word    = number;
      packet.opcode  = word[15:14];
      packet.address = word[11:0];
      packet.other   = note_other;
      packet.capture = note_capture;
      packet.split   = note_split;
      packet.timed   = note_timed;
      packet.status  = LINK_KEPT;
      packet.outcome = -1;
      link_packets.push_back(packet);
      if (link_packets.size() > 32)
        void'(link_packets.pop_front());
      if (packet.opcode == 2'b01)
        link_open = packet;
      else
        link_done(packet);
    end else if (link_open != null) begin
      link_open.data    = word;
      link_open.landing = write_landing();
      link_done(link_open);
      link_open = null;
    end
    link_first = !link_first || word[15:14] != 2'b01;
  endfunction

  // At the reset's first core_clk edge every word that it can lose has been
  // written, so the packets are sorted and the model gets those that stay.
  function automatic void link_classify();
    link.classify(link_first_edge);
    link_free.delete();
    link_waiting = 1'b0;
    foreach (link_packets[i]) begin
      link_packet packet;
      packet        = link_packets[i];
      packet.status = link.status(packet.word);
      if (packet.status == LINK_FREE) begin
        link_free.push_back(packet);
        link_free_count++;
        if (packet.complete && packet.opcode == 2'b10)
          expect_response(packet.address, model.read_register(packet.address),
                          link_free_value(packet.address), packet.capture, packet, 1'b1);
      end
      if (packet.status == LINK_KEPT)
        link_kept_count++;
      else if (packet.status == LINK_LOST && link.latest_take(packet.word) >= link_first_edge - 3)
        link_lost_count++;
      // the reset holds the packet, so the landing edge from the port no longer holds
      packet.landing = -1;
      if (packet.complete && packet.status == LINK_KEPT)
        link_apply(packet);
    end
  endfunction

  // words taken at the port, as the decoder and as the block see them
  always @(posedge cfg_clk) begin
    bit decoder_takes;
    bit block_takes;
    decoder_takes = config_valid === 1'b1 && decoder_ready() === 1'b1 && cfg_rst_n === 1'b1;
    block_takes   = config_valid === 1'b1 && config_ready === 1'b1 && cfg_rst_n === 1'b1;
    decoder_words += decoder_takes;
    block_words   += block_takes;
    if (checks_on && decoder_takes != block_takes)
      fail($sformatf("word %h %s by the block and %s by the decoder, config_ready %b at the edge, %b 10 ns before",
                     config_data, block_takes ? "taken" : "refused",
                     decoder_takes ? "taken" : "refused", config_ready, decoder_ready()));
    if (block_takes)
      link_word(config_data);
  end

  always @(posedge core_clk) begin
    link.core_edge($realtime);
    if (link_waiting && link.edges >= link_first_edge)
      link_classify();
  end

  always @(negedge core_rst_n) begin
    link.core_reset();
    link_waiting    = 1'b1;
    link_first_edge = link.edges + 1;
  end

  always @(posedge core_rst_n)
    link.core_release();

  // The link clear drops every word in the FIFO. During a core reset that is
  // every word that the model has been given since the reset.
  always @(negedge cfg_rst_n) begin
    if (checks_on && core_rst_n === 1'b1 && link.holding())
      model.flag("configuration reset while words held through a core reset drain");
    link_first   = 1'b1;
    link_open    = null;
    link.clear();
    link_packets.delete();
    link_free.delete();
    if (checks_on && core_rst_n !== 1'b1) begin
      model.reset();
      model_alt = null;
      scoreboard_reset();
    end
  end

  // one word on the stream, from a falling edge of cfg_clk; a cfg reset abandons it
  task automatic cfg_word(bit [15:0] word, output bit accepted);
    int epoch;
    epoch    = cfg_resets;
    accepted = 1'b0;
    repeat (cfg_gap_max ? cfg_draw.range(cfg_gap_max, 0) : 0) begin
      config_valid = 1'b0;
      config_data  = 16'(cfg_draw.word());
      @(negedge cfg_clk);
    end
    config_valid = 1'b1;
    config_data  = word;
    while (!accepted && epoch == cfg_resets) begin
      @(posedge cfg_clk);
      if (decoder_ready() === 1'b1 && cfg_rst_n === 1'b1) begin
        accepted = 1'b1;
        words_taken++;
      end
    end
    @(negedge cfg_clk);
    config_valid = 1'b0;
    config_data  = 16'(cfg_draw.word());
    if (accepted)
      cfg_words++;
  endtask

  // requests are sent in order, and the model sees each packet when its last word is taken
  initial begin : cfg_driver
    forever begin
      int  kind;
      int  address;
      int  data;
      int  other;
      bit  accepted;
      @(negedge cfg_clk);
      while (request_kind.size() == 0)
        @(negedge cfg_clk);
      cfg_busy     = 1'b1;
      kind         = request_kind.pop_front();
      address      = request_address.pop_front();
      data         = request_data.pop_front();
      other        = request_other.pop_front();
      note_other   = other;
      note_capture = kind == REQUEST_PARAMS;
      note_split   = kind == REQUEST_SPLIT;
      case (kind)
        REQUEST_WRITE, REQUEST_HEADER, REQUEST_SPLIT: begin
          cfg_word({4'b0100, 12'(address)}, accepted);
          if (accepted && kind != REQUEST_HEADER)
            cfg_word(16'(data), accepted);
        end
        REQUEST_READ, REQUEST_PARAMS:
          cfg_word({4'b1000, 12'(address)}, accepted);
        default:
          cfg_word(16'(data), accepted);
      endcase
      cfg_busy = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Output scoreboard
  // -------------------------------------------------------------------------

  localparam int OUT_IDLE  = 0;
  localparam int OUT_BURST = 1;

  int        out_state;
  zsu_burst  out_burst;
  zsu_burst  out_burst_alt;
  int        split_taken;
  bit        split_seen;
  int        out_remaining;
  int        out_index;
  bit        out_skip;
  int        relaxed_next [CHANNELS];
  longint    delivered_samples;
  int        headers_seen;
  int        truncated_seen;
  int        responses_seen;
  // A header is timed only after an idle output, because a busy packer holds
  // it back by a time that says nothing of the descriptor write.
  localparam int LATENCY_IDLE = 16;

  bit        repeat_check;
  int        last_bin [CHANNELS];
  bit        latency_all;
  int        latency_count;
  longint    latency_low;
  longint    latency_high;
  int        latency_truncated_count;
  longint    latency_truncated_high;
  int        latency_full_count;
  longint    latency_full_high;
  longint    idle_cycles;

  function automatic void scoreboard_reset();
    out_state       = OUT_IDLE;
    out_burst       = null;
    out_remaining   = 0;
    out_skip        = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      relaxed_next[c] = 0;
    response_address.delete();
    response_value.delete();
    response_other.delete();
    response_capture.delete();
    response_packet.delete();
    response_optional.delete();
  endfunction

  function automatic string describe(zsu_burst burst);
    return $sformatf("channel %0d start %0d length %0d truncated %0d", burst.channel,
                     burst.start_bin, burst.length(), burst.truncated);
  endfunction

  function automatic zsu_burst relaxed_match(bit [31:0] word);
    int channel;
    int index;
    channel = word[29:25];
    index   = relaxed_next[channel];
    while (index < model.channel_bursts[channel].size() &&
           model.channel_bursts[channel][index].start_bin != int'(word[16:0]))
      index++;
    if (index == model.channel_bursts[channel].size()) begin
      fail($sformatf("header %h matches no burst of channel %0d in the model", word, channel));
      return null;
    end
    if (index > 0 && model.channel_bursts[channel][index - 1].cluster ==
                     model.channel_bursts[channel][index].cluster &&
                     model.channel_bursts[channel][index - 1].delivered != 1)
      fail($sformatf("header %h follows a lost or truncated part of its cluster", word));
    relaxed_next[channel] = index + 1;
    return model.channel_bursts[channel][index];
  endfunction

  function automatic bit header_matches(zsu_burst burst, bit [31:0] word);
    int length;
    length = word[24:18];
    if (word[29:25] != burst.channel[4:0] || int'(word[16:0]) != burst.start_bin)
      return 1'b0;
    if (length == burst.length() && word[17] == burst.truncated)
      return 1'b1;
    return word[17] && length < burst.length() && (length inside {burst.close_lengths});
  endfunction

  // The output decides between the two models at the first word that they
  // predict differently. Until then the second one follows the deliveries.
  function automatic void split_choose(int variant);
    split_taken = variant;
    split_seen  = 1'b1;
    if (variant == 1) begin
      model     = model_alt;
      out_burst = out_burst_alt;
    end
    model_alt     = null;
    out_burst_alt = null;
  endfunction

  function automatic void split_header(bit [31:0] word);
    bit first_matches;
    bit second_matches;
    first_matches  = model.bursts.size() > 0 && header_matches(model.bursts[0], word);
    second_matches = model_alt.bursts.size() > 0 && header_matches(model_alt.bursts[0], word);
    out_burst_alt  = null;
    if (first_matches && second_matches) begin
      out_burst_alt = model_alt.bursts.pop_front();
      model_alt.headers_delivered++;
    end else if (second_matches)
      split_choose(1);
    else begin
      if (!first_matches)
        fail($sformatf("header %h fits neither the write acting at the next slot nor at the one after",
                       word));
      split_choose(0);
    end
  endfunction

  function automatic void split_data(bit [31:0] word);
    bit [31:0] first_word;
    bit [31:0] second_word;
    if (out_burst_alt == null || out_burst == null || out_skip) begin
      split_choose(0);
      return;
    end
    first_word  = out_burst.data_word(out_index);
    second_word = out_burst_alt.data_word(out_index);
    if (first_word != second_word)
      split_choose((word == second_word) ? 1 : 0);
    else
      model_alt.words_delivered[out_burst_alt.channel]++;
  endfunction

  function automatic void check_header(bit [31:0] word);
    zsu_burst burst;
    int       length;
    bit       truncated;

    length    = word[24:18];
    truncated = word[17];
    out_skip  = 1'b0;
    headers_seen++;
    if (model_alt != null && !model.relaxed)
      split_header(word);
    model.headers_delivered++;
    if (truncated)
      truncated_seen++;

    if (model.relaxed)
      burst = relaxed_match(word);
    else if (model.bursts.size() == 0) begin
      fail($sformatf("header %h with no burst expected", word));
      burst = null;
    end else begin
      // bursts that run enable may have closed early can leave out of order
      int index;
      index = 0;
      if (!header_matches(model.bursts[0], word))
        for (int i = 1; i < model.bursts.size() && i < 12; i++)
          if ((model.bursts[0].close_lengths.size() > 0 || model.bursts[i].close_lengths.size() > 0) &&
              header_matches(model.bursts[i], word)) begin
            index = i;
            break;
          end
      burst = model.bursts[index];
      model.bursts.delete(index);
    end

    if (burst == null) begin
      out_skip = 1'b1;
    end else if (model.relaxed) begin
      if (!truncated && length != burst.length())
        fail($sformatf("header %h, expected %s", word, describe(burst)));
      if (truncated && !(burst.truncated && length == burst.length()) &&
          (length >= burst.length() || length % 3 != 0 || length == 0))
        fail($sformatf("truncated header %h is no word-aligned prefix of %s", word, describe(burst)));
      burst.delivered = truncated ? 2 : 1;
    end else begin
      // run enable may have fallen at an earlier sample of the burst
      if (truncated && length < burst.length() && length inside {burst.close_lengths}) begin
        if (!burst.truncated)
          model.truncated_count++;
        burst.samples        = burst.samples[0:length - 1];
        burst.filtered       = burst.filtered[0:length - 1];
        burst.capture_cycles = burst.capture_cycles[0:length - 1];
        burst.truncated      = 1'b1;
      end
      if (word[29:25] != burst.channel[4:0] || length != burst.length() ||
          truncated != burst.truncated || int'(word[16:0]) != burst.start_bin) begin
        fail($sformatf("header %h, expected %s", word, describe(burst)));
        out_skip = 1'b1;
      end
      if (latency_all && idle_cycles >= LATENCY_IDLE && !out_skip)
        measure_latency(burst);
      if (repeat_check && !out_skip) begin
        if (int'(word[16:0]) <= last_bin[burst.channel])
          fail($sformatf("header %h repeats samples of channel %0d up to bin %0d", word,
                         burst.channel, last_bin[burst.channel]));
        last_bin[burst.channel] = int'(word[16:0]) + length - 1;
      end
      if (!truncated && !out_skip)
        delivered_samples += length;
    end

    out_burst     = burst;
    out_remaining = (length + 2) / 3;
    out_index     = 0;
    out_state     = (out_remaining > 0) ? OUT_BURST : OUT_IDLE;
    if (length == 0)
      fail($sformatf("header %h has no samples", word));
    if (burst != null && !out_skip)
      check_frozen_baseline(burst, length);
  endfunction

  // header cycle against the cycle in which the burst's last sample left the ring
  function automatic void measure_latency(zsu_burst burst);
    longint latency;
    latency = cycle - burst.capture_cycles[burst.length() - 1] - 8 * burst.ring_delay;
    latency_count++;
    if (latency_count == 1 || latency < latency_low)  latency_low  = latency;
    if (latency_count == 1 || latency > latency_high) latency_high = latency;
    if (burst.truncated) begin
      latency_truncated_count++;
      if (latency_truncated_count == 1 || latency > latency_truncated_high)
        latency_truncated_high = latency;
    end else begin
      latency_full_count++;
      if (latency_full_count == 1 || latency > latency_full_high)
        latency_full_high = latency;
    end
  endfunction

  // kept samples never move the baseline, so out + baseline equals the filtered sample
  function automatic void check_frozen_baseline(zsu_burst burst, int length);
    int level;
    bit found;
    found = 1'b0;
    for (int i = 0; i < length; i++)
      if (burst.samples[i] > 0 && burst.samples[i] < 1023) begin
        if (!found)
          level = burst.filtered[i] - burst.samples[i];
        else if (burst.filtered[i] - burst.samples[i] != level)
          fail($sformatf("baseline moved inside burst %s at sample %0d", describe(burst), i));
        found = 1'b1;
      end
  endfunction

  function automatic void check_data(bit [31:0] word);
    if (word[31:30] != 2'b00) begin
      fail($sformatf("burst cut short by word %h, %0d data words missing", word, out_remaining));
      out_state = OUT_IDLE;
      consume(word);
      return;
    end
    if (model_alt != null)
      split_data(word);
    if (out_burst != null) begin
      model.words_delivered[out_burst.channel]++;
      if (!out_skip && word !== out_burst.data_word(out_index))
        fail($sformatf("data word %0d of %s: got %h, expected %h", out_index, describe(out_burst),
                       word, out_burst.data_word(out_index)));
    end
    out_index++;
    out_remaining--;
    if (out_remaining == 0)
      out_state = OUT_IDLE;
  endfunction

  function automatic bit response_matches(int index, bit [31:0] word);
    return word[29:28] == 2'b00 && int'(word[27:16]) == response_address[index] &&
           (int'(word[15:0]) == response_value[index] || int'(word[15:0]) == response_other[index]);
  endfunction

  function automatic void response_pop();
    void'(response_address.pop_front());
    void'(response_value.pop_front());
    void'(response_other.pop_front());
    void'(response_capture.pop_front());
    void'(response_packet.pop_front());
    void'(response_optional.pop_front());
  endfunction

  // a free read that has not answered before this response was lost
  function automatic void response_skip();
    if (response_packet[0] != null) begin
      response_packet[0].outcome = 0;
      link.read_lost(response_packet[0].word);
    end
    response_pop();
  endfunction

  function automatic void check_response(bit [31:0] word);
    responses_seen++;
    response_record.push_back(int'(word[15:0]));
    while (response_optional.size() > 0 && response_optional[0] && !response_matches(0, word))
      response_skip();
    if (response_address.size() == 0) begin
      fail($sformatf("read response %h with no read outstanding", word));
      return;
    end
    if (response_capture[0]) begin
      if (word[29:16] != 14'(response_address[0]) || word[15:0] < 1 || word[15:0] > 3)
        fail($sformatf("PARAMS response %h", word));
      else
        model.tail_stages = word[1:0];
    end else if (!response_matches(0, word))
      fail($sformatf("read response %h, expected address %03h data %04h%s", word,
                     response_address[0], response_value[0],
                     (response_other[0] >= 0) ? $sformatf(" or %04h", response_other[0]) : ""));
    if (response_packet[0] != null) begin
      if (response_optional[0])
        response_packet[0].outcome = 1;
      link.response_sent(response_packet[0].word, link.edges);
    end
    response_pop();
  endfunction

  function automatic void consume(bit [31:0] word);
    if (out_state == OUT_BURST) begin
      check_data(word);
      return;
    end
    case (word[31:30])
      2'b10:   check_header(word);
      2'b11:   check_response(word);
      default: fail($sformatf("word %h outside a burst", word));
    endcase
  endfunction

  bit        out_held;
  bit [31:0] out_held_word;

  always @(posedge core_clk)
    if (checks_on && core_rst_n === 1'b1) begin
      if (out_held && (out_valid !== 1'b1 || out_data !== out_held_word))
        fail($sformatf("word %h withdrawn or changed while out_ready was low", out_held_word));
      if (out_valid === 1'b1 && out_ready === 1'b1)
        consume(out_data);
      if (out_valid === 1'b1)
        idle_cycles = 0;
      else
        idle_cycles++;
      out_held      = out_valid === 1'b1 && out_ready !== 1'b1;
      out_held_word = out_data;
    end else
      out_held = 1'b0;

  always @(negedge core_rst_n)
    if (checks_on) begin
      model.reset();
      model_alt = null;
      scoreboard_reset();
    end

  // A reset with core_clk stopped has no edge to clear the port counts, so
  // they are cleared when the reset is asserted.
  always @(negedge core_rst_n) begin
    since_release      = 0;
    raw_history[0][64] = 1'b0;
    raw_history[1][64] = 1'b0;
    raw_known          = 1'b0;
    out_held           = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Link timing
  // -------------------------------------------------------------------------

  // With the link idle, the FIFO takes a data word at the cfg_clk edge after
  // the one that accepts it at the port, and the write lands in its register
  // at the fifth core_clk edge after the first one that follows. In the
  // simulation the synchronizer always takes a pointer at that first edge.
  localparam int LINK_EDGES     = 5;
  localparam int LINK_BUS_EDGES = 3;

  realtime core_edge_time;
  longint  core_edge_cycle;
  realtime cfg_fall_time;

  always @(posedge core_clk) begin
    core_edge_time  = $realtime;
    core_edge_cycle = cycle;
  end

  always @(negedge cfg_clk)
    cfg_fall_time = $realtime;

  // core_clk edge at which a write lands, from the time at which the FIFO
  // takes its data word; -1 where a core_clk edge falls at that time
  function automatic longint landing_edge(realtime fifo_time);
    real edges;
    edges = (fifo_time - core_edge_time) / core_period;
    if (edges - $floor(edges) < 1.0e-6)
      return -1;
    return core_edge_cycle + longint'($floor(edges)) + 1 + LINK_EDGES;
  endfunction

  // Each slot reads a register at its own stage. The capture takes run enable
  // at the slot's own edge, the pedestal stage latches PED two edges later,
  // and the keep unit's group select latches THR and MASK after the tail
  // stages. The first slot to read a new value is the first one captured at
  // or after landing - read_edges + 1.
  function automatic int read_edges(int address);
    if (address >= ADDR_PED && address < ADDR_PED + CHANNELS)
      return 2;
    if (address >= ADDR_THR && address < ADDR_MASK + CHANNELS)
      return 3 + 5 * model.tail_stages;
    return 0;
  endfunction

  // Landing edge of the write whose data word the port takes now, or -1. The
  // edge is exact only while the header ahead of it is taken before the data
  // word's own pointer crossing ends. After a read the header waits for the
  // packer's take to cross back, so the link model's latest take of the header
  // decides. The link model counts every core_clk edge, the landing edge
  // counts cycles, and the two differ by a constant.
  function automatic longint write_landing();
    longint landing;
    longint header_latest;
    landing = landing_edge($realtime + cfg_period);
    if (landing < 0)
      return -1;
    link.take_bounds();
    if (link.take_high.size() < 2)
      return -1;
    header_latest = link.take_high[link.take_high.size() - 2];
    if (header_latest + 1 > landing - LINK_BUS_EDGES + link.edges - core_edge_cycle)
      return -1;
    return landing;
  endfunction

  // group of the slot captured at a core_clk edge, while the stream is aligned
  function automatic int slot_group(longint capture);
    return int'((model.next_group + capture - model.now - 1) % 8);
  endfunction

  // bin of the ADC scene that the slot captured at a core_clk edge carries
  function automatic int slot_bin(longint capture);
    return adc_bin + int'((adc_group + capture - model.now - 1) / 8);
  endfunction

  // A write packet offered at cfg_clk falling edges that the bench chooses, with
  // the link idle. The data word goes out at the first falling edge, least or
  // more ahead, at which the first slot that reads the new value is captured
  // after the model's next step and in the given group. The two clocks drift
  // by a core_clk cycle in 125 cfg_clk cycles, so every group comes within
  // reach in time. The plan is made 10 ps after a falling edge of cfg_clk, a
  // time at which neither clock has an edge, so that the last falling edge
  // and the last core_clk edge are both settled.
  task automatic timed_plan(int address, int group, output int ahead, output longint landing,
                            output longint first, input int least = 2);
    cfg_wait();
    wait_responses();
    @(negedge cfg_clk);
    #0.01;
    ahead = least - 1;
    do begin
      ahead++;
      landing = landing_edge(cfg_fall_time + (ahead + 1.5) * cfg_period);
      first   = landing - read_edges(address) + 1;
    end while (ahead < 400 && (landing < 0 || first <= core_edge_cycle + 1 ||
                               slot_group(first) != group));
    if (ahead >= 400)
      fail($sformatf("no cfg_clk edge lands a write to %03h in group %0d", address, group));
  endtask

  task automatic timed_send(int address, int data, int ahead, longint landing);
    bit taken;
    repeat (ahead - 1)
      @(negedge cfg_clk);
    note_other   = -1;
    note_capture = 1'b0;
    note_split   = 1'b0;
    note_timed   = 1'b1;
    config_valid = 1'b1;
    config_data  = {4'b0100, 12'(address)};
    @(posedge cfg_clk);
    taken = config_ready === 1'b1;
    @(negedge cfg_clk);
    config_data = 16'(data);
    @(posedge cfg_clk);
    taken = taken && config_ready === 1'b1;
    @(negedge cfg_clk);
    config_valid = 1'b0;
    note_timed   = 1'b0;
    if (!taken || model.link_landing != landing)
      fail($sformatf("write to %03h not taken at its planned edges (landing %0d, planned %0d)",
                     address, model.link_landing, landing));
    words_taken += 2;
    cfg_words   += 2;
  endtask

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_bins(int count);
    wait_cycles(8 * count);
  endtask

  function automatic int clamp10(int value);
    if (value < 0)    return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  function automatic void scene_noise(int first, int last);
    for (int b = first; b < last; b++) begin
      for (int c = 0; c < CHANNELS; c++)
        scene[b % SCENE_BINS][c] = clamp10(bench_pedestal[c] + bench_level + scene_draw.range(noise, 0));
      for (int g = 0; g < 8; g++) begin
        scene_gap[b % SCENE_BINS][g]   = 1'b0;
        scene_stray[b % SCENE_BINS][g] = 1'b0;
      end
    end
  endfunction

  function automatic void scene_pulse(int pad, int first, int last, int low, int high);
    for (int b = first; b <= last; b++)
      scene[b % SCENE_BINS][pad] = clamp10(bench_pedestal[pad] + bench_level + scene_draw.range(high, low));
  endfunction

  function automatic void scene_random(int first, int last, int clusters, int shortest, int longest,
                                       int pad_low, int pad_high);
    for (int i = 0; i < clusters; i++) begin
      int pad;
      int length;
      int start;
      pad    = scene_draw.range(pad_high, pad_low);
      length = scene_draw.range(longest, shortest);
      start  = scene_draw.range(last - length, first);
      scene_pulse(pad, start, start + length - 1, 250, 900);
    end
  endfunction

  function automatic void scene_gaps(int first, int last, int count);
    for (int i = 0; i < count; i++) begin
      int bin;
      int group;
      int length;
      bin    = scene_draw.range(last, first);
      group  = scene_draw.range(7, 0);
      length = (scene_draw.range(3, 0) == 0) ? scene_draw.range(20, 2) : 1;
      for (int k = 0; k < length; k++)
        scene_gap[(bin + (group + k) / 8) % SCENE_BINS][(group + k) % 8] = 1'b1;
    end
  endfunction

  task automatic resume(int bin);
    adc_resume_bin = bin;
    adc_stop_bin   = 32'h7FFF_FFFF;
    adc_hold       = 1'b0;
  endtask

  task automatic wait_adc_bin(int bin);
    while (adc_bin < bin)
      @(posedge core_clk);
  endtask

  function automatic void cfg_request(int kind, int address, int data = 0, int other = -1);
    request_kind.push_back(kind);
    request_address.push_back(address);
    request_data.push_back(data);
    request_other.push_back(other);
  endfunction

  function automatic void cfg_write(int address, int data);
    cfg_request(REQUEST_WRITE, address, data);
  endfunction

  function automatic void cfg_read(int address, int other = -1);
    cfg_request(REQUEST_READ, address, 0, other);
  endfunction

  function automatic void cfg_split(int address, int data);
    cfg_request(REQUEST_SPLIT, address, data);
  endfunction

  function automatic void cfg_bad(int word);
    cfg_request(REQUEST_BAD, 0, word);
  endfunction

  task automatic cfg_wait();
    int waited;
    waited = 0;
    while ((request_kind.size() > 0 || cfg_busy) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("the configuration stream stalled");
      finish_run();
    end
  endtask

  function automatic int responses_required();
    int count;
    count = 0;
    foreach (response_optional[i])
      if (!response_optional[i])
        count++;
    return count;
  endfunction

  // A free read that a core reset may have lost answers ahead of the reads
  // behind it, so once those have answered it is given a while and then dropped.
  task automatic wait_responses(int limit = 20000);
    int waited;
    cfg_wait();
    waited = 0;
    while (responses_required() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses_required() > 0) begin
      fail($sformatf("%0d read responses missing, first for address %03h",
                     responses_required(), response_address[0]));
      while (response_address.size() > 0)
        response_pop();
    end
    waited = 0;
    while (response_address.size() > 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    while (response_address.size() > 0)
      response_skip();
  endtask

  // bad opcodes back to back, one per cfg_clk cycle
  task automatic cfg_stream_bad(int count);
    int sent;
    cfg_wait();
    sent = 0;
    @(negedge cfg_clk);
    while (sent < count) begin
      config_valid = 1'b1;
      config_data  = {sent[0] ? 2'b11 : 2'b00, 14'(sent)};
      @(posedge cfg_clk);
      if (decoder_ready() === 1'b1 && cfg_rst_n === 1'b1)
        sent++;
      @(negedge cfg_clk);
    end
    config_valid = 1'b0;
    cfg_words += count;
  endtask

  task automatic cfg_fence();
    cfg_read(ADDR_PRE);
    wait_responses();
  endtask

  // -------------------------------------------------------------------------
  // Sequences shared by the runs
  // -------------------------------------------------------------------------

  task automatic core_reset_for(int cycles);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    #2;
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_for(int cycles);
    @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b0;
    cfg_resets++;
    repeat (cycles) @(posedge cfg_clk);
    #2;
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_bench();
    for (int c = 0; c < CHANNELS; c++)
      bench_pedestal[c] = 0;
    scene_noise(0, SCENE_BINS);
    scoreboard_reset();
    wait_cycles(4);
    checks_on = 1'b1;
    wait_cycles(2);
    #2;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cycles(10);
    resume(adc_bin + 1);
    cfg_request(REQUEST_PARAMS, ADDR_PARAMS);
    wait_responses();
    $display("TAIL_STAGES read as %0d", model.tail_stages);
  endtask

  task automatic set_channels(int threshold_low, int threshold_high, int pedestal_high = 100);
    for (int c = 0; c < CHANNELS; c++) begin
      bench_pedestal[c] = scene_draw.range(pedestal_high, 0);
      cfg_write(ADDR_PED + c, bench_pedestal[c]);
      cfg_write(ADDR_THR + c, scene_draw.range(threshold_high, threshold_low));
    end
  endtask

  function automatic void stop_stream();
    if (!adc_hold)
      hold_cycle = cycle;
    adc_hold = 1'b1;
  endfunction

  // stream off until every kept row has been read
  task automatic go_quiet();
    stop_stream();
    while (cycle < hold_cycle + 8 * (model.ring_delay() + 3))
      @(posedge core_clk);
    if (!model.idle())
      fail("bursts still open after the ADC stream stopped");
  endtask

  // run enable rises with the stream stopped, so its crossing delay decides nothing
  task automatic start_run(int pre, int post, int shift, output int base);
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    cfg_write(ADDR_PRE, pre);
    cfg_write(ADDR_POST, post);
    cfg_write(ADDR_SHIFT, shift);
    cfg_write(ADDR_CTRL, 1);
    cfg_fence();
    wait_bins(pre + 4);
    base = adc_bin + 2;
    scene_noise(base, base + SCENE_BINS / 2);
  endtask

  task automatic set_filter(int zero_value, int pole_value);
    for (int k = 0; k < model.tail_stages; k++) begin
      cfg_write(ADDR_ZERO0 + 2 * k, zero_value);
      cfg_write(ADDR_ZERO0 + 2 * k + 1, pole_value);
    end
  endtask

  task automatic drain(int limit = 40000);
    int waited;
    waited = 0;
    while (waited < limit && (!model.idle() || (!model.relaxed && model.bursts.size() > 0) ||
                              out_state != OUT_IDLE || response_address.size() > 0 ||
                              idle_cycles < 64)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("output did not drain: %0d bursts expected, %0d responses",
                     model.bursts.size(), response_address.size()));
      for (int c = 0; c < CHANNELS; c++)
        if (model.open[c])
          $display("channel %0d has been kept since bin %0d", c, model.current[c].start_bin);
    end
  endtask

  task automatic read_counters();
    cfg_read(ADDR_DROPPED);
    cfg_read(ADDR_TRUNCATED);
    cfg_read(ADDR_FRAMING);
    cfg_read(ADDR_BADOP);
    cfg_read(ADDR_STATUS);
    wait_responses();
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 12'h014; address++)
      cfg_read(address);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_read(ADDR_PED + c);
      cfg_read(ADDR_THR + c);
      cfg_read(ADDR_MASK + c);
    end
    wait_responses();
  endtask

  task automatic finish_run();
    if (model.ambiguous > 0)
      fail($sformatf("stimulus left %0d model decisions open, first: %s", model.ambiguous,
                     model.ambiguity));
    if (headers_seen == 0 && test_name != "config")
      fail("no burst was delivered");
    if (decoder_words != block_words)
      fail($sformatf("the decoder counted %0d configuration words taken, the block %0d",
                     decoder_words, block_words));
    clocks_on = 1'b0;
    #200;
    $display("bursts %0d, truncated %0d, responses %0d, config words %0d, cycles %0d",
             headers_seen, truncated_seen, responses_seen, cfg_words, cycle);
    $display("config words taken at the port: decoder %0d, block %0d", decoder_words, block_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Directed cases
  // -------------------------------------------------------------------------

  // A configuration reset at sixteen phases of each core_clk cycle from the
  // data word's acceptance on, across the cycle in which the write reaches the
  // register. The register must hold its old or its whole new value.
  task automatic cfg_reset_sweep();
    int targets [5] = '{ADDR_CTRL, 12'h015, ADDR_PED + 30, ADDR_THR + 31, ADDR_PED + 27};
    int landed;
    int held;
    int unmapped;

    go_quiet();
    wait_responses();
    landed   = 0;
    held     = 0;
    unmapped = 0;
    for (int step = 1; step <= 11 * 16; step++) begin
      int address;
      int old_value;
      int new_value;
      int taken;
      address   = targets[step % 5];
      old_value = model.read_register(address);
      if (address == ADDR_CTRL)
        new_value = old_value ? 16'h0000 : 16'h03FF;
      else
        new_value = (old_value == 16'h03FF) ? 16'h0155 : 16'h03FF;
      taken = words_taken;
      cfg_write(address, new_value);
      wait (words_taken >= taken + 2);
      #(core_period * step / 16.0);
      cfg_rst_n = 1'b0;
      cfg_resets++;
      @(posedge cfg_clk);
      #2;
      cfg_rst_n = 1'b1;

      // the register, no counted word from nothing, and the next packet
      cfg_wait();
      response_record.delete();
      cfg_read(address, old_value);
      cfg_read(ADDR_BADOP);
      cfg_write(ADDR_PED + 28, step);
      cfg_read(ADDR_PED + 28);
      wait_responses();
      if (old_value == model.read_register(address))
        unmapped++;
      else if (response_record.size() > 0 && response_record[0] == old_value) begin
        model.reads_waiting = 0;
        model.write_register(address, old_value);
        held++;
      end else
        landed++;
      wait_cycles(48);
      if (step % 16 == 0)
        read_all_registers();
    end
    $display("cfg_reset: %0d resets at 16 phases per core_clk cycle over 11 cycles after a write's data word; CTRL, PED and THR writes %0d landed whole and %0d left the old value, %0d writes to 0x015 changed nothing; no other register changed, no response or bad opcode from nothing, the next packet executed",
             landed + held + unmapped, landed, held, unmapped);
  endtask

  // A write cut after its header 0x4010 by a one-cycle core reset. The decoder
  // keeps its packet state and sends the data word 0x4020, which completes the
  // write if the header was still in the FIFO and is dropped with it otherwise.
  // It reads as a write header to 0x020 and must never act as one. A normal
  // packet follows, which must execute.
  task automatic cut_header_reset();
    int delays [5] = '{0, 2, 5, 9, 16};

    wait_responses();
    foreach (delays[i]) begin
      int taken;
      taken = words_taken;
      cfg_request(REQUEST_HEADER, ADDR_DROPPED);
      wait (words_taken > taken);
      wait_cycles(delays[i]);
      core_reset_for(1);
      cfg_request(REQUEST_ORPHAN, 0, 16'h4020);
      cfg_write(ADDR_PED + 3, 16'h0155 + i);
      cfg_read(ADDR_PED + 3);
      cfg_read(12'h020);
      cfg_read(ADDR_BADOP);
      link_resolve();
      read_all_registers();
    end
    $display("core_reset: write header 0x4010 cut by a one-cycle core reset %0d to %0d cycles after it was taken, 5 times; its data word 0x4020 never acted as a header, 0x020 reads zero, no register changed, BADOP stayed 0, the next packet executed",
             delays[0], delays[4]);
  endtask

  // cfg_rst_n pulses of 10 ns between cfg_clk edges, on channels that the
  // scene never keeps. The first two cut a write after its header, and the
  // decoder clears its packet state at once, so its next word starts a
  // packet. The third follows a whole write, which either lands or not. The
  // write after each pulse is offered from the release on, is taken at the
  // first edge at which config_ready allows it, and executes.
  task automatic short_cfg_pulses();
    int first_edges [3];

    foreach (first_edges[position]) begin
      int address;
      int value;
      int taken;
      address = ADDR_PED + 26 + position;
      wait_responses();
      value = model.read_register(address);
      taken = words_taken;
      if (position < 2) begin
        cfg_request(REQUEST_HEADER, address);
        wait (words_taken > taken);
      end else begin
        cfg_write(address, 16'h0100 + value + 1);
        wait (words_taken >= taken + 2);
        @(posedge cfg_clk);
      end
      #(2 + 6 * position);
      cfg_rst_n = 1'b0;
      cfg_resets++;
      #10;
      cfg_rst_n = 1'b1;

      taken = words_taken;
      cfg_write(ADDR_MASK + 26 + position, 1);
      first_edges[position] = 0;
      while (words_taken == taken && first_edges[position] < 40) begin
        @(posedge cfg_clk);
        #1;
        first_edges[position]++;
      end
      response_record.delete();
      cfg_read(address, value);
      cfg_read(ADDR_MASK + 26 + position);
      wait_responses();
      if (response_record.size() > 0 && response_record[0] == value &&
          model.read_register(address) != value) begin
        model.reads_waiting = 0;
        model.write_register(address, value);
      end
    end
    $display("cfg_reset: 3 cfg_rst_n pulses of 10 ns between cfg_clk edges, 2 cutting a write after its header; the cut writes left their register, the next packets executed, the first write after each pulse taken at cfg_clk edge %0d, %0d and %0d after the release",
             first_edges[0], first_edges[1], first_edges[2]);
  endtask

  // -------------------------------------------------------------------------
  // Configuration words through core resets
  // -------------------------------------------------------------------------

  int  stream_channel;
  int  stream_writes;

  // Writes to PED registers, a bad opcode and, from the eighth packet on, a read
  // of an earlier write, in groups of four packets. The first seven packets
  // carry no read, so the link side takes their words without waiting. Each
  // data word reads as a read header, so a data word taken as a command
  // answers with a response.
  function automatic void link_stream(int packets, int first_channel);
    stream_channel = first_channel;
    stream_writes  = 0;
    for (int j = 0; j < packets; j++)
      if (j % 4 == 2)
        cfg_bad({2'b11, 14'(j)});
      else if (j % 4 == 3 && j >= 7)
        cfg_read(ADDR_PED + (first_channel + stream_writes - 2) % CHANNELS);
      else begin
        cfg_write(ADDR_PED + (first_channel + stream_writes) % CHANNELS,
                  16'h8000 | 16'(cfg_draw.range(1023, 1)));
        stream_writes++;
      end
  endfunction

  // the registers of the last stream and BADOP, as the model has them
  task automatic link_readback();
    link_resolve();
    for (int w = 0; w < stream_writes; w++)
      cfg_read(ADDR_PED + (stream_channel + w) % CHANNELS);
    cfg_read(ADDR_BADOP);
    wait_responses();
  endtask

  function automatic int link_written_value(int address, int data);
    if (address >= ADDR_DROPPED && address <= ADDR_BADOP)
      return 0;
    return int'(16'(data) & model.field_mask(address));
  endfunction

  function automatic bit link_rewritten(link_packet packet);
    bit later;
    later = 1'b0;
    foreach (link_packets[i]) begin
      if (later && link_packets[i].opcode == 2'b01 && link_packets[i].address == packet.address)
        return 1'b1;
      if (link_packets[i] == packet)
        later = 1'b1;
    end
    return 1'b0;
  endfunction

  // The free packets of the last core reset are read back. Those executed
  // must all come after those lost, and the model then takes them.
  task automatic link_resolve();
    int free_bad;
    bit executed_seen;

    wait_responses();
    free_bad = 0;
    foreach (link_free[i])
      if (link_free[i].complete && link_free[i].opcode inside {2'b00, 2'b11})
        free_bad++;
    if (free_bad > 1)
      model.flag("more than one bad opcode free at a core reset");

    foreach (link_free[i]) begin
      link_packet packet;
      int         with_write;
      int         without_write;
      packet = link_free[i];
      if (!packet.complete || packet.opcode != 2'b01 || link_rewritten(packet))
        continue;
      without_write = model.read_register(packet.address);
      with_write    = link_written_value(packet.address, packet.data);
      if (with_write == without_write)
        continue;
      response_record.delete();
      cfg_read(packet.address, with_write);
      wait_responses();
      if (response_record.size() == 1)
        packet.outcome = response_record[0] == with_write;
    end

    if (free_bad == 1) begin
      int count;
      count = model.saturate_count(model.badop_count);
      response_record.delete();
      cfg_read(ADDR_BADOP, model.saturate_count(model.badop_count + 1));
      wait_responses();
      foreach (link_free[i])
        if (link_free[i].complete && link_free[i].opcode inside {2'b00, 2'b11} &&
            response_record.size() == 1)
          link_free[i].outcome = response_record[0] != count;
    end

    executed_seen = 1'b0;
    foreach (link_free[i]) begin
      if (link_free[i].outcome == 1)
        executed_seen = 1'b1;
      else if (link_free[i].outcome == 0 && executed_seen)
        fail($sformatf("packet %h of word %0d lost by a core reset after an earlier packet executed",
                       {link_free[i].opcode, 2'b00, 12'(link_free[i].address)}, link_free[i].word));
      if (link_free[i].outcome == 1) begin
        link_free_executed++;
        if (link_free[i].opcode == 2'b01)
          model.write_register(link_free[i].address, 16'(link_free[i].data));
        else if (link_free[i].opcode != 2'b10)
          model.bad_opcode();
      end
    end
    link_free.delete();
  endtask

  // A core reset at sixteen phases of the cfg_clk cycle at whose end the data
  // word of the stream's fifth packet is offered, and at sixteen of the cycle
  // after it, in which the link side takes that packet's header. Each is held
  // for one to three core_clk cycles. Every word taken at the port is also
  // taken by the decoder, the words lost are those that the link side took up
  // to the second or third core_clk edge, and the rest execute in order.
  task automatic core_reset_phases();
    int lost;
    int kept;
    int free_count;
    int executed;

    go_quiet();
    wait_responses();
    lost       = link_lost_count;
    kept       = link_kept_count;
    free_count = link_free_count;
    executed   = link_free_executed;
    for (int phase = 0; phase < 32; phase++) begin
      int taken;
      taken = words_taken;
      link_stream(12, 2 * phase);
      wait (words_taken >= taken + 8);
      #(cfg_period * (phase + 0.5) / 16.0);
      core_rst_n = 1'b0;
      wait_cycles(1 + phase % 3);
      #2;
      core_rst_n = 1'b1;
      cfg_wait();
      link_readback();
    end
    $display("core_reset: 32 core resets at 1/16 cfg_clk steps over the cycle before a data word is offered and the next, streams of writes, bad opcodes and reads; decoder and block agreed on every word; packets lost %0d, kept %0d, free %0d of which %0d executed, the rest lost; no replay, no data word as a command, order kept",
             link_lost_count - lost, link_kept_count - kept, link_free_count - free_count,
             link_free_executed - executed);
  endtask

  // core_rst_n pulses of 8 ns between core_clk edges, at four phases of cfg_clk,
  // with the stream running
  task automatic short_core_pulses();
    int lost;
    int free_count;

    go_quiet();
    wait_responses();
    lost       = link_lost_count;
    free_count = link_free_count;
    for (int phase = 0; phase < 4; phase++) begin
      int taken;
      taken = words_taken;
      link_stream(12, 8 * phase);
      wait (words_taken >= taken + 5);
      #(cfg_period * phase / 4.0);
      @(posedge core_clk);
      #2;
      core_rst_n = 1'b0;
      #8;
      core_rst_n = 1'b1;
      cfg_wait();
      link_readback();
    end
    $display("core_reset: 4 core_rst_n pulses of 8 ns between core_clk edges in a running stream; packets lost %0d, free %0d; the rest executed in order",
             link_lost_count - lost, link_free_count - free_count);
  endtask

  // A long core reset with the stream running: the FIFO fills, config_ready
  // falls and the decoder holds its word. After the release the held words
  // execute in order, and a write offered at the first cfg_clk edge after the
  // release of a second reset executes.
  task automatic long_core_reset();
    int taken;
    int reset_words;
    int low_edges;
    int rise_edges;

    go_quiet();
    wait_responses();
    taken = words_taken;
    link_stream(24, 4);
    wait (words_taken >= taken + 5);
    @(posedge core_clk);
    #3;
    core_rst_n  = 1'b0;
    reset_words = words_taken;
    low_edges   = 0;
    repeat (30) begin
      @(posedge cfg_clk);
      #1;
      if (config_ready === 1'b0)
        low_edges++;
    end
    reset_words = words_taken - reset_words;
    if (low_edges == 0 || reset_words > 10)
      fail($sformatf("config_ready low at %0d of 30 cfg_clk edges of a core reset, %0d words taken",
                     low_edges, reset_words));
    #2;
    core_rst_n = 1'b1;
    rise_edges = 0;
    while (config_ready !== 1'b1 && rise_edges < 40) begin
      @(posedge cfg_clk);
      rise_edges++;
    end
    cfg_wait();
    link_readback();

    // first cfg_clk edge after the release, FIFO empty
    for (int offset = 0; offset < 4; offset++) begin
      int edges;
      @(posedge core_clk);
      #3;
      core_rst_n = 1'b0;
      wait_cycles(3);
      @(posedge cfg_clk);
      #(1 + 3 * offset);
      core_rst_n = 1'b1;
      taken = words_taken;
      cfg_write(ADDR_PED + 12 + offset, 16'h0200 + offset);
      edges = 0;
      while (words_taken == taken && edges < 40) begin
        @(posedge cfg_clk);
        #1;
        edges++;
      end
      if (edges != 1)
        fail($sformatf("write header offered after a core release taken at cfg_clk edge %0d", edges));
      cfg_read(ADDR_PED + 12 + offset);
      wait_responses();
    end
    $display("core_reset: core reset for 30 cfg_clk cycles in a running stream; config_ready low at %0d edges by back-pressure, %0d words taken during the reset, up %0d edges after the release; all held words executed in order; a write offered at the first cfg_clk edge after a core release executed, 4 times",
             low_edges, reset_words, rise_edges);
  endtask

  // Both resets overlapping, in each order of assertion and release, with the
  // stream running. Words taken before the configuration reset are lost, and
  // words taken after it execute once both resets have ended.
  task automatic overlapping_resets();
    string orders [4] = '{"core, cfg, core up, cfg up", "core, cfg, cfg up, core up",
                          "cfg, core, cfg up, core up", "cfg, core, core up, cfg up"};

    foreach (orders[i]) begin
      int taken;
      go_quiet();
      wait_responses();
      taken = words_taken;
      link_stream(16, 6 * i);
      wait (words_taken >= taken + 5);
      @(posedge cfg_clk);
      #3;
      if (i < 2)
        core_rst_n = 1'b0;
      else begin
        cfg_rst_n = 1'b0;
        cfg_resets++;
      end
      repeat (3) @(posedge cfg_clk);
      #5;
      if (i < 2) begin
        cfg_rst_n = 1'b0;
        cfg_resets++;
      end else
        core_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #7;
      if (i == 0 || i == 3)
        core_rst_n = 1'b1;
      else
        cfg_rst_n = 1'b1;
      repeat ((i == 0 || i == 3) ? 3 : 12) @(posedge cfg_clk);
      #9;
      if (i == 0 || i == 3)
        cfg_rst_n = 1'b1;
      else
        core_rst_n = 1'b1;
      cfg_wait();
      link_readback();
    end
    $display("core_reset: resets overlapping in 4 orders (%s; %s; %s; %s) in a running stream; words before the configuration reset lost, words after it executed in order, config_ready up within %0d cfg_clk cycles of the configuration release",
             orders[0], orders[1], orders[2], orders[3], READY_CYCLES);
  endtask

  // core_clk is stopped low before core_rst_n falls and stays stopped through
  // the release, while the decoder offers packets. The FIFO fills and
  // config_ready falls by back-pressure. Once the clock runs again the words
  // execute in order, apart from those that the link side takes at its first
  // edges, which the reset may lose.
  task automatic stopped_clock_reset();
    int taken;
    int stopped_words;
    int low_edges;

    go_quiet();
    drain();
    wait_responses();

    @(negedge core_clk);
    core_stop = 1'b1;
    taken     = words_taken;
    link_stream(12, 16);
    repeat (3) @(posedge cfg_clk);
    #3;
    core_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #2;
    core_rst_n = 1'b1;
    low_edges = 0;
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(posedge cfg_clk);
      #1;
      if (config_ready === 1'b0)
        low_edges++;
      else if (edge_count >= 30)
        fail("config_ready high with a full FIFO and core_clk stopped");
    end
    stopped_words = words_taken - taken;
    if (stopped_words > 8)
      fail($sformatf("%0d words taken into an empty FIFO with core_clk stopped", stopped_words));

    core_stop = 1'b0;
    cfg_wait();
    link_readback();
    $display("core_reset: core_clk stopped low before core_rst_n fell and through its release, stream running; %0d words taken, then config_ready low at %0d of 40 cfg_clk edges; after the clock resumed every word executed in order but for those free at its first edges",
             stopped_words, low_edges);
  endtask

  // The first run after a core reset, at POST 31, aligns about five bins after
  // the release and reads fresh rows two bins later. Pad ages start at 63, so
  // only the halo of the one hit on pad 20 is kept, as three bursts. Ages that
  // started at 0 would keep every channel up to bin 31. The ADC stream is held
  // until CTRL has landed, which also holds the alignment.
  task automatic reset_ages();
    int released;
    int first;
    int hit;
    int bursts;

    go_quiet();
    drain();
    wait_responses();
    core_reset_for(4);
    released = adc_bin;
    bursts   = headers_seen;
    cfg_write(ADDR_POST, 31);
    cfg_write(ADDR_THR + 20, 150);
    cfg_write(ADDR_CTRL, 1);
    cfg_wait();
    wait_cycles(12);
    first = adc_bin + 1;
    hit   = first + 12;
    scene_noise(first, hit + 50);
    scene_pulse(20, hit, hit, 400, 600);
    resume(first);
    wait_adc_bin(hit + 40);
    drain();
    if (headers_seen - bursts != 3)
      fail($sformatf("%0d bursts in the first run after a core reset, with one hit on pad 20",
                     headers_seen - bursts));
    $display("core_reset: run at POST 31 aligned %0d bins after a core reset, one hit on pad 20 %0d bins later; %0d bursts as the model, no sample kept by an age left from the reset",
             first - released, hit - first, headers_seen - bursts);
  endtask

  // PRE goes from 4 to 20 through a short clear of CTRL[0], issued at each
  // phase of the bin, while the bursts of channels 4 to 11 are open. Only
  // groups 1 and 2 carry samples in the rows read while run enable may be
  // falling, and no group carries any while it may be rising.
  task automatic run_enable_phases();
    int base;
    int pads [4] = '{5, 7, 9, 10};
    int truncated;

    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    set_filter(0, 0);
    set_channels(200, 200, 80);
    for (int c = 0; c < CHANNELS; c++)
      cfg_write(ADDR_MASK + c, 0);
    truncated = model.truncated_count;
    for (int pass = 0; pass < 16; pass++) begin
      int fall_bin;
      start_run(4, 2, 4, base);
      fall_bin = base + 30;
      foreach (pads[i])
        scene_pulse(pads[i], base + 4, base + 100, 400, 900);
      for (int b = fall_bin - 7; b < fall_bin; b++)
        for (int g = 0; g < 8; g++)
          if (g != 1 && g != 2)
            scene_gap[b % SCENE_BINS][g] = 1'b1;
      for (int b = fall_bin + 4; b < fall_bin + 10; b++)
        for (int g = 0; g < 8; g++)
          scene_gap[b % SCENE_BINS][g] = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        last_bin[c] = -1;
      repeat_check = 1'b1;
      resume(base);

      wait_adc_bin(fall_bin - 1);
      while (adc_group != pass % 8)
        @(negedge core_clk);
      repeat (pass / 8)
        @(negedge core_clk);
      cfg_write(ADDR_PRE, 20);
      cfg_write(ADDR_CTRL, 0);
      cfg_write(ADDR_CTRL, 1);
      cfg_read(ADDR_STATUS);
      wait_adc_bin(base + 130);
      drain();
      cfg_read(ADDR_STATUS);
      wait_responses();
      repeat_check = 1'b0;
    end
    $display("config: PRE 4 to 20 through CTRL 0 and 1 back to back at 8 bin phases and 2 offsets with channels 4 to 11 open; %0d bursts cut at the fall, the rest as the model, no sample repeated, STATUS[1] low after the fall and high again",
             model.truncated_count - truncated);
  endtask

  // STATUS[1] after CTRL 0 and 1 back to back, read once per pass at a delay
  // around the 32 cycles of the hold
  task automatic status_hold();
    int delays [12] = '{4, 12, 20, 26, 28, 30, 31, 32, 33, 34, 36, 44};
    int low_last;
    int high_first;

    go_quiet();
    wait_responses();
    low_last   = -1;
    high_first = 1000;
    foreach (delays[i]) begin
      longint fall;
      cfg_write(ADDR_CTRL, 0);
      cfg_write(ADDR_CTRL, 1);
      cfg_wait();
      fall = model.fall_time;
      while (model.now < fall + delays[i] - 3)
        @(posedge core_clk);
      response_record.delete();
      cfg_read(ADDR_STATUS);
      wait_responses();
      if (response_record.size() == 1) begin
        if (response_record[0][1])
          high_first = (read_now - fall < high_first) ? int'(read_now - fall) : high_first;
        else
          low_last = (read_now - fall > low_last) ? int'(read_now - fall) : low_last;
      end
      wait_cycles(60);
    end
    $display("config: STATUS[1] read 0 up to %0d cycles and 1 from %0d cycles after CTRL 0 was taken, with CTRL 1 right behind it",
             low_last, high_first);
    if (low_last < 28 || high_first > 36)
      fail("STATUS[1] reads did not bracket the 32-cycle hold");
  endtask

  // Ring full of valid rows, bursts open, adc_first in group 5, another eight
  // cycles later inside the hold-off and the next one aligning. The hit on
  // channel 20 in bin 2 after realignment keeps bins -2 to 5 at PRE 4, and the
  // two before bin 0 are stale.
  task automatic stale_realign();
    int base;
    int error_bin;
    int realign_bin;
    zsu_burst burst;

    start_run(4, 3, 4, base);
    error_bin = base + 80;
    scene_pulse(10, error_bin - 12, error_bin - 3, 400, 800);
    scene_pulse(26, error_bin - 10, error_bin - 3, 400, 800);
    resume(base);
    wait_adc_bin(error_bin);
    while (adc_group != 5)
      @(negedge core_clk);
    realign_bin = adc_bin + 3;
    scene_pulse(20, realign_bin + 2, realign_bin + 2, 400, 600);
    adc_skip = 1'b1;
    wait_adc_bin(realign_bin + 20);
    drain();
    burst = null;
    if (model.channel_bursts[20].size() > 0)
      burst = model.channel_bursts[20][$];
    if (burst == null || burst.start_bin != 0 || burst.length() != 6)
      fail("channel 20 after realignment is not one burst of bins 0 to 5");
    else
      $display("framing: ring full of valid rows, error in group 5 with bursts open, adc_first 8 cycles later refused, realigned 16 cycles later; channel 20 hit in bin 2 gave bins 0 to 5 as the model, no stale sample");
  endtask

  // Every ring slot is written valid with samples near -200, then a core reset
  // leaves the ring as it is. The run after it starts within a few bins, while
  // the old rows still stand at the addresses that its first reads see.
  task automatic garbage_ring();
    int base;
    int pads [3] = '{3, 17, 30};
    int bursts;

    set_channels(150, 150, 80);
    for (int c = 0; c < CHANNELS; c++)
      cfg_write(ADDR_PED + c, bench_pedestal[c] + bench_level + 200);
    start_run(3, 3, 4, base);
    resume(base);
    wait_adc_bin(base + 70);
    core_reset_for(12);

    // align at one of the next two bins, then no samples until the clusters
    base = adc_bin + 16;
    for (int g = 1; g < 8; g++) begin
      scene_gap[(adc_bin + 1) % SCENE_BINS][g] = 1'b1;
      scene_gap[(adc_bin + 2) % SCENE_BINS][g] = 1'b1;
    end
    for (int b = adc_bin + 3; b < base; b++)
      for (int g = 0; g < 8; g++)
        scene_gap[b % SCENE_BINS][g] = 1'b1;
    scene_noise(base, base + 80);
    foreach (pads[i])
      scene_pulse(pads[i], base + 2, base + 4, 400, 700);
    foreach (pads[i])
      cfg_write(ADDR_THR + pads[i], 150);
    cfg_write(ADDR_PRE, 31);
    cfg_write(ADDR_POST, 2);
    cfg_write(ADDR_CTRL, 1);
    bursts = headers_seen;
    wait_adc_bin(base + 45);
    drain();
    $display("windows: ring filled with valid samples near -200 before a core reset; the run at PRE 31 right after it delivered %0d bursts as the model, none with an old row",
             headers_seen - bursts);
    if (headers_seen - bursts < 9)
      fail("the clusters after the core reset were not delivered");
  endtask

  // Channels 12 to 15 are open when CTRL 0 is written. Only their group carries
  // samples in the rows read while run enable may be falling.
  task automatic cut_by_fall();
    int base;
    int hit;
    int issue;

    start_run(5, 2, 4, base);
    hit   = base + 4;
    issue = hit + 7;
    scene_pulse(13, hit, hit + 5, 400, 600);
    scene_pulse(14, hit, hit + 5, 400, 600);
    for (int b = issue - 8; b < issue - 2; b++)
      for (int g = 0; g < 8; g++)
        if (g != 3)
          scene_gap[b % SCENE_BINS][g] = 1'b1;
    resume(base);
    wait_adc_bin(issue);
    cfg_write(ADDR_CTRL, 0);
    cfg_wait();
    wait_bins(12);
    drain();
  endtask

  // Run enable rises, falls and rises again after its drain under a running
  // stream, with pads 1, 5, ..., 29 over their thresholds around each change,
  // so that each group's bursts start at its first enabled slot and close,
  // truncated, on its last. The writes land at every phase of the bin, and the
  // model takes each change at the capture after the landing edge, so a slot
  // early or late changes a start bin or a length.
  task automatic run_enable_edges();
    int     base;
    int     bursts;
    int     ahead;
    longint landing;
    longint first;
    int     change_bin;

    bursts = headers_seen;
    for (int pass = 0; pass < 8; pass++) begin
      go_quiet();
      cfg_write(ADDR_CTRL, 0);
      cfg_write(ADDR_PRE, 1);
      cfg_write(ADDR_POST, 1);
      cfg_fence();
      wait_cycles(40);
      base = adc_bin + 3;
      scene_noise(base, base + 400);
      resume(base);
      wait_adc_bin(base + 2);

      // rise, with hits from the bin before it
      timed_plan(ADDR_CTRL, pass, ahead, landing, first);
      change_bin = slot_bin(first);
      for (int g = 0; g < 8; g++)
        scene_pulse(4 * g + 1, change_bin - 1, change_bin + 3, 400, 600);
      timed_send(ADDR_CTRL, 1, ahead, landing);
      wait_adc_bin(change_bin + 8);

      // fall with the bursts open, CTRL set again inside the drain
      timed_plan(ADDR_CTRL, (pass + 3) % 8, ahead, landing, first);
      change_bin = slot_bin(first);
      for (int g = 0; g < 8; g++)
        scene_pulse(4 * g + 1, adc_bin + 1, change_bin + 8, 400, 600);
      timed_send(ADDR_CTRL, 0, ahead, landing);
      cfg_write(ADDR_CTRL, 1);
      wait_adc_bin(change_bin + 16);
      drain();
    end
    $display("latency: run enable rose, fell and rose again after its drain at each of 8 bin phases under hits on every group; %0d bursts started at the first enabled slot and closed on the last, as the model",
             headers_seen - bursts);
    if (headers_seen - bursts < 8 * 3 * 8)
      fail("too few bursts around the changes of run enable");
  endtask

  // test_mode with scan_en low, so that both resets act through the
  // synchronizers' bypass. A core reset released just before an edge that
  // carries adc_first aligns the block at that edge, and the traffic after it
  // shows the bins counted from there. A core reset pulse between two edges,
  // with every channel masked and the first tail stage driven into saturation,
  // must leave no slot of the old stream behind: the run that follows at PRE
  // and POST 31 keeps nothing. A configuration reset leaves the registers.
  task automatic test_mode_resets();
    int base;
    int bursts;
    int released;
    int pulse_first;

    go_quiet();
    drain();
    wait_responses();
    test_mode = 1'b1;
    wait_cycles(4);

    // release before the edge that takes adc_first, with the stream running
    resume(adc_bin + 1);
    wait_adc_bin(adc_bin + 2);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    wait_cycles(12);
    do begin
      @(negedge core_clk);
      #1;
    end while (adc_first !== 1'b1 || adc_valid !== 1'b1);
    core_rst_n = 1'b1;
    bursts = headers_seen;
    set_channels(150, 150, 80);
    start_run(2, 2, 4, base);
    scene_random(base + 2, base + 40, 10, 5, 30, 0, 31);
    resume(base);
    wait_adc_bin(base + 50);
    drain();
    read_all_registers();
    released = headers_seen - bursts;
    if (released < 8)
      fail("too few bursts after the core reset in test_mode");

    // every channel masked, the first stage saturated by its pole at 1000
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    for (int k = 0; k < model.tail_stages; k++) begin
      cfg_write(ADDR_ZERO0 + 2 * k, 0);
      cfg_write(ADDR_ZERO0 + 2 * k + 1, k ? 0 : 1000);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      bench_pedestal[c] = 0;
      cfg_write(ADDR_PED + c, 0);
      cfg_write(ADDR_MASK + c, 1);
    end
    start_run(0, 0, 4, base);
    scene_noise(base, base + 200);
    for (int c = 0; c < CHANNELS; c++)
      scene_pulse(c, base, base + 200, 450, 550);
    resume(base);
    wait_adc_bin(base + 60);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    #(core_period / 2.0);
    core_rst_n = 1'b1;
    bursts = headers_seen;
    cfg_write(ADDR_PRE, 31);
    cfg_write(ADDR_POST, 31);
    cfg_write(ADDR_CTRL, 1);
    wait_adc_bin(base + 120);
    drain();
    if (headers_seen != bursts)
      fail("bursts after a core reset pulse between two edges in test_mode");
    read_all_registers();

    // configuration reset, then a write and every register read back
    cfg_reset_for(2);
    cfg_write(ADDR_THR + 7, 16'h0123);
    read_all_registers();

    // hits in the keep pipeline through a pulse between two edges
    go_quiet();
    for (int c = 0; c < CHANNELS; c++)
      cfg_write(ADDR_THR + c, 150);
    start_run(0, 0, 4, base);
    for (int c = 0; c < CHANNELS; c++)
      scene_pulse(c, base + 4, base + 9, 400, 600);
    resume(base);
    wait_adc_bin(base + 8);
    @(posedge core_clk);
    #3;
    stop_stream();
    core_rst_n = 1'b0;
    #(core_period / 2.0);
    core_rst_n = 1'b1;

    // Every pad is below threshold from here on, so a run at POST 31 keeps
    // nothing. A hit left over from before the pulse would keep the halo of
    // pads 0 to 3 for 31 bins.
    bursts = headers_seen;
    cfg_write(ADDR_POST, 31);
    for (int c = 0; c < 5; c++)
      cfg_write(ADDR_THR + c, 150);
    cfg_write(ADDR_CTRL, 1);
    cfg_wait();
    wait_cycles(12);
    pulse_first = adc_bin + 1;
    scene_noise(pulse_first, pulse_first + 50);
    resume(pulse_first);
    wait_adc_bin(pulse_first + 40);
    drain();
    if (headers_seen != bursts)
      fail($sformatf("%0d bursts after a core reset pulse that cut hits on every channel in test_mode",
                     headers_seen - bursts));

    // test_mode is static while the core runs, so it is left under a core reset
    go_quiet();
    wait_responses();
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    wait_cycles(4);
    #2;
    core_rst_n = 1'b1;
    scene_noise(0, SCENE_BINS);
    $display("latency: test_mode with scan_en low; a core reset released just before the edge carrying adc_first aligned there, then %0d bursts as the model; a core reset pulse between two edges left no slot of a saturated, masked stream, and the run at PRE and POST 31 after it kept nothing; registers read their reset values, and a configuration reset left them; a pulse that cut hits on every channel left no hit, and the run at POST 31 aligned %0d bins after it kept nothing",
             released, pulse_first - base - 8);
  endtask

  // Case (d) with the output stalled on channel 28's header, so the packer reads
  // no word of channels 4 to 6. Bursts of 60, 60 and then 72 samples fill their
  // regions at the third sample of the 64th word. Channels 19 to 21 close later
  // in the same bin, and the queue order shows the slot of the truncated close.
  task automatic region_order();
    int base;
    int start;
    int cut;

    start_run(0, 0, 4, base);
    start = base + 40;
    scene_pulse(29, base + 2, base + 30, 400, 700);
    scene_pulse(5, start, start + 59, 400, 700);
    scene_pulse(5, start + 61, start + 120, 400, 700);
    scene_pulse(5, start + 122, start + 202, 400, 700);
    scene_pulse(20, start + 185, start + 193, 400, 700);
    model.regions_exact = 1'b1;
    ready_mode          = 1;
    resume(base);
    wait_adc_bin(start + 210);
    ready_mode = 0;
    drain();
    model.regions_exact = 1'b0;
    cut = 0;
    for (int c = 4; c <= 6; c++)
      foreach (model.channel_bursts[c][i])
        if (model.channel_bursts[c][i].truncated && model.channel_bursts[c][i].length() == 72)
          cut++;
    if (cut != 3)
      fail($sformatf("%0d of channels 4 to 6 were cut at 72 samples by a full region", cut));
    else
      $display("latency: full regions cut channels 4 to 6 at 72 samples (case d), queued in the slot of the third sample ahead of channels 19 to 21, as the model; the output was stalled, so the u_desc write time itself is not seen at the ports");
  endtask

  // PED[9], THR[16] and MASK[24] are written while their channels stream and
  // bursts are open. The first valid slot of the channel after the write, or
  // the one after it, may take the new value, so the model splits in two and the
  // output chooses. The channel's group carries no samples while the write
  // lands, because a slot may read the register up to the keep unit's depth
  // after its capture. The THR and MASK writes let pad 16 or 24 hit, and that is
  // seen in the start bin of channel 15 or 23.
  task automatic channel_writes();
    int    base;
    int    targets [3] = '{ADDR_PED + 9, ADDR_THR + 16, ADDR_MASK + 24};
    int    values [3];
    string names [3] = '{"PED[9]", "THR[16]", "MASK[24]"};
    string taken [3];

    // baselines settle on the new pedestals with every hit masked and no shift
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    set_filter(0, 0);
    noise = 15;
    for (int c = 0; c < CHANNELS; c++) begin
      bench_pedestal[c] = scene_draw.range(80, 0);
      cfg_write(ADDR_PED + c, bench_pedestal[c]);
      cfg_write(ADDR_THR + c, 150);
      cfg_write(ADDR_MASK + c, 1);
    end
    start_run(0, 0, 0, base);
    resume(base);
    wait_adc_bin(base + 4);

    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    for (int c = 0; c < CHANNELS; c++)
      cfg_write(ADDR_MASK + c, 0);
    cfg_write(ADDR_THR + 16, 1023);
    cfg_write(ADDR_MASK + 24, 1);
    values = '{bench_pedestal[9] + 50, 150, 0};
    ready_mode = 0;
    start_run(2, 1, 4, base);

    // other channels keep bursts open throughout
    scene_random(base + 2, base + 150, 14, 20, 60, 0, 5);
    scene_random(base + 2, base + 150, 8, 20, 60, 29, 31);
    resume(base);

    foreach (targets[i]) begin
      int write_bin;
      int group;
      int waited;
      write_bin = base + 20 + 40 * i;
      group     = (targets[i] % CHANNELS) / 4;
      if (i == 0)
        scene_pulse(9, write_bin - 12, write_bin + 12, 400, 700);
      else begin
        scene_pulse(targets[i] % CHANNELS + 1, write_bin - 12, write_bin + 14, 400, 700);
        scene_pulse(targets[i] % CHANNELS, write_bin - 8, write_bin + 14, 350, 450);
      end
      for (int b = write_bin - 2; b <= write_bin + 3; b++)
        scene_gap[b % SCENE_BINS][group] = 1'b1;
      wait_adc_bin(write_bin);
      split_seen = 1'b0;
      cfg_split(targets[i], values[i]);
      cfg_wait();
      waited = 0;
      while (model_alt != null && waited < 8 * 60) begin
        @(posedge core_clk);
        waited++;
      end
      if (!split_seen)
        fail($sformatf("the %s write gave the same output at either slot", names[i]));
      taken[i] = (split_taken == 0) ? "next slot" : "slot after";
    end
    wait_adc_bin(base + 160);
    go_quiet();
    drain();
    $display("filter: PED[9], THR[16] and MASK[24] written while their channels streamed and bursts were open; each accepted at the first valid slot after the write or the one after, nothing else: PED[9] %s, THR[16] %s (seen on channel 15), MASK[24] %s (seen on channel 23)",
             taken[0], taken[1], taken[2]);
  endtask

  // PED[9], THR[16] and MASK[24] are set and cleared while their channels
  // stream with no gap. Each write lands so that the first slot to read it is
  // the channel's own slot or comes one cycle after it. The model splits at
  // that slot: the slot before keeps the old value, the slot or the next one
  // takes the new one, and every later slot has it. PED shows in the channel's
  // samples, THR and MASK in the start or end bin of the neighbour's burst.
  task automatic channel_writes_exact();
    int    base;
    int    channels [3] = '{9, 16, 24};
    string names [3] = '{"PED[9]", "THR[16]", "MASK[24]"};
    string taken [6];

    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ADDR_PED + c, bench_pedestal[c]);
      cfg_write(ADDR_THR + c, 150);
      cfg_write(ADDR_MASK + c, 0);
    end
    cfg_write(ADDR_THR + 16, 1023);
    cfg_write(ADDR_MASK + 24, 1);
    start_run(2, 1, 4, base);
    resume(base);
    wait_adc_bin(base + 4);

    for (int i = 0; i < 6; i++) begin
      int     channel;
      int     address;
      int     value;
      int     ahead;
      longint landing;
      longint first;
      int     write_bin;
      int     waited;
      channel = channels[i / 2];
      case (i / 2)
        0:       address = ADDR_PED + channel;
        1:       address = ADDR_THR + channel;
        default: address = ADDR_MASK + channel;
      endcase
      case (i)
        0:       value = bench_pedestal[channel] + 50;
        1:       value = bench_pedestal[channel];
        2:       value = 150;
        3:       value = 1023;
        4:       value = 0;
        default: value = 1;
      endcase
      timed_plan(address, channel / 4 + i % 2, ahead, landing, first);
      write_bin = slot_bin(first);
      scene_pulse(channel, (write_bin - 3 > adc_bin) ? write_bin - 3 : adc_bin + 1, write_bin + 6,
                  (i < 2) ? 400 : 350, (i < 2) ? 700 : 450);
      model_alt = new model;
      model_alt.own_open_bursts();
      out_burst_alt = out_burst;
      model.write_channel(address, 16'(value), 0, first);
      model_alt.write_channel(address, 16'(value), 1, first);
      split_seen = 1'b0;
      timed_send(address, value, ahead, landing);
      waited = 0;
      while (model_alt != null && waited < 8 * 80) begin
        @(posedge core_clk);
        waited++;
      end
      if (!split_seen)
        fail($sformatf("the %s write gave the same output at either slot", names[i / 2]));
      taken[i] = (split_taken == 0) ? "the first slot" : "the slot after";
      wait_adc_bin(write_bin + 12);
    end
    go_quiet();
    drain();
    $display("filter: PED[9], THR[16] and MASK[24] set and cleared while their channels streamed with no gap, the first slot to read each write being the channel's own or one cycle later; every slot before it kept the old value and every slot after the next the new one; the new value came at %s and %s for PED[9], %s and %s for THR[16], %s and %s for MASK[24]",
             taken[0], taken[1], taken[2], taken[3], taken[4], taken[5]);
  endtask

  // Pads hit in every other bin from first, and the bins between carry no
  // samples at all when gaps is set
  function automatic void scene_alternate(int first, int last, int pad_low, int pad_high,
                                          int pad_other, bit gaps);
    for (int b = first; b < last; b++)
      if ((b - first) % 2 == 0) begin
        for (int pad = pad_low; pad <= pad_high; pad++)
          scene_pulse(pad, b, b, 400, 700);
        if (pad_other >= 0)
          scene_pulse(pad_other, b, b, 400, 700);
      end else if (gaps)
        for (int g = 0; g < 8; g++)
          scene_gap[b % SCENE_BINS][g] = 1'b1;
  endfunction

  // A timed write that clears a counter at the edge at which the slot of a sample
  // in the given group drops or closes a burst. It is planned far enough ahead
  // that the scene can still be rewritten from the bin before that sample's bin.
  task automatic counter_tie_plan(int address, int group, output int ahead, output longint landing,
                                  output int bin);
    longint first;
    longint capture;
    timed_plan(address, (group + model.close_edges() + 1) % 8, ahead, landing, first, 30);
    capture = landing - model.close_edges() - 8 * model.ring_delay();
    bin     = slot_bin(capture);
    if (slot_group(capture) != group || capture - 8 - group <= cycle)
      fail($sformatf("write to %03h planned too late for the sample of its landing edge", address));
  endtask

  // Channels 0 to 29 fill their regions with two bursts of 96 behind a stalled
  // output, then are kept every other bin, so each kept bin drops a burst. The
  // packer reads ahead of the stalled header, so channels 30 and 31 queue enough
  // words in front of the others.
  task automatic dropped_stretch(int periods, bit tie = 1'b0);
    int     base;
    int     first;
    int     ahead;
    longint landing;
    int     bin;
    start_run(0, 0, 4, base);
    scene_noise(0, SCENE_BINS);
    scene_pulse(31, base + 2, base + 41, 400, 700);
    first = base + 48;
    for (int pad = 0; pad <= 28; pad++)
      scene_pulse(pad, first, first + 191, 400, 700);
    scene_alternate(first + 192, base + SCENE_BINS, 0, 28, -1, 1'b0);
    model.regions_exact = 1'b1;
    ready_mode          = 1;
    resume(base);
    adc_stop_bin = first + 192 + 2 * periods;

    // the scene repeats every SCENE_BINS bins, so the fill is replaced once passed
    wait_adc_bin(first + 194);
    scene_noise(base, first + 192);
    scene_alternate(base + SCENE_BINS, first + 192 + SCENE_BINS, 0, 28, -1, 1'b0);

    // DROPPED cleared in the cycle in which channels 12 to 15 drop, the last drops
    if (tie) begin
      counter_tie_plan(ADDR_DROPPED, 3, ahead, landing, bin);
      scene_noise(bin - 1, bin + 2);
      scene_pulse(13, bin, bin, 400, 700);
      scene_pulse(14, bin, bin, 400, 700);
      adc_stop_bin = bin + 2;
      timed_send(ADDR_DROPPED, 0, ahead, landing);
    end
    wait_adc_bin(adc_stop_bin + 2);
    go_quiet();
    ready_mode = 0;
    drain();
    model.regions_exact = 1'b0;
    scene_noise(0, SCENE_BINS);
  endtask

  // Pads 0, 3 and 31 hit every other bin, and the bins between carry no samples,
  // so channels 0 to 4, 30 and 31 each close a one-sample burst, truncated.
  task automatic truncated_stretch(int base, int periods);
    resume(adc_bin + 2 + (adc_bin - base) % 2);
    adc_stop_bin = adc_resume_bin + 2 * periods;
    wait_adc_bin(adc_stop_bin + 2);
    go_quiet();
    drain();
  endtask

  // DROPPED and TRUNCATED count to 0xFFFF, hold there and are cleared by a write.
  // A clearing write counts the drops or truncations of its own cycle.
  task automatic saturate_counters();
    int     base;
    int     dropped;
    int     dropped_over;
    int     truncated;
    int     over;
    int     ahead;
    longint landing;
    int     bin;
    int     tie_reads [2];

    watchdog_ns += 3_000_000;
    ready_mode = 0;
    set_channels(150, 150, 60);
    cfg_write(ADDR_DROPPED, 0);
    cfg_write(ADDR_TRUNCATED, 0);
    dropped_stretch(2184);
    dropped = model.dropped_count;
    cfg_read(ADDR_DROPPED);
    wait_responses();
    dropped_stretch(4);
    dropped_over = model.dropped_count;
    cfg_read(ADDR_DROPPED);
    cfg_write(ADDR_DROPPED, 16'h5A5A);
    cfg_read(ADDR_DROPPED);
    wait_responses();
    if (dropped >= 16'hFFFF || dropped_over <= 16'hFFFF)
      fail($sformatf("the DROPPED stretches gave %0d and %0d bursts, not below and above 65535",
                     dropped, dropped_over));

    dropped_stretch(8, 1'b1);
    response_record.delete();
    cfg_read(ADDR_DROPPED);
    wait_responses();
    tie_reads[0] = (response_record.size() == 1) ? response_record[0] : -1;
    if (model.tie_events(ADDR_DROPPED) != 4 || model.dropped_count != 4)
      fail($sformatf("the model has %0d drops at the landing edge of the DROPPED write and %0d from it on, not 4",
                     model.tie_events(ADDR_DROPPED), model.dropped_count));
    if (tie_reads[0] != 4)
      fail($sformatf("DROPPED read %04h after a clearing write that landed with 4 drops in its cycle, expected 0004",
                     tie_reads[0]));

    start_run(0, 1, 4, base);
    cfg_write(ADDR_TRUNCATED, 0);
    cfg_fence();
    scene_noise(0, SCENE_BINS);
    scene_alternate(base + 2, base + 2 + SCENE_BINS, 0, 0, 3, 1'b1);
    for (int b = base + 2; b < base + 2 + SCENE_BINS; b += 2)
      scene_pulse(31, b, b, 400, 700);
    truncated_stretch(base + 2, 9361);
    truncated = model.truncated_count;
    cfg_read(ADDR_TRUNCATED);
    wait_responses();
    truncated_stretch(base + 2, 2);
    over = model.truncated_count;
    cfg_read(ADDR_TRUNCATED);
    cfg_write(ADDR_TRUNCATED, 16'hA5A5);
    cfg_read(ADDR_TRUNCATED);
    wait_responses();
    if (truncated >= 16'hFFFF || over <= 16'hFFFF)
      fail($sformatf("the TRUNCATED stretches gave %0d and %0d bursts, not below and above 65535",
                     truncated, over));

    // TRUNCATED cleared in the cycle in which channels 0 to 3 close, the last closes
    resume(adc_bin + 2 + (adc_bin - base) % 2);
    adc_stop_bin = adc_resume_bin + 40;
    wait_adc_bin(adc_resume_bin + 4);
    counter_tie_plan(ADDR_TRUNCATED, 0, ahead, landing, bin);
    scene_noise(bin - 1, bin + 3);
    scene_pulse(1, bin, bin, 400, 700);
    scene_pulse(2, bin, bin, 400, 700);
    scene_gap[(bin + 1) % SCENE_BINS][0] = 1'b1;
    adc_stop_bin = bin + 3;
    timed_send(ADDR_TRUNCATED, 0, ahead, landing);
    wait_adc_bin(adc_stop_bin + 2);
    go_quiet();
    drain();
    response_record.delete();
    cfg_read(ADDR_TRUNCATED);
    wait_responses();
    tie_reads[1] = (response_record.size() == 1) ? response_record[0] : -1;
    if (model.tie_events(ADDR_TRUNCATED) != 4 || model.truncated_count != 4)
      fail($sformatf("the model has %0d truncations at the landing edge of the TRUNCATED write and %0d from it on, not 4",
                     model.tie_events(ADDR_TRUNCATED), model.truncated_count));
    if (tie_reads[1] != 4)
      fail($sformatf("TRUNCATED read %04h after a clearing write that landed with 4 truncations in its cycle, expected 0004",
                     tie_reads[1]));

    scene_noise(0, SCENE_BINS);
    $display("backpressure: DROPPED read %0d after as many dropped bursts and FFFF after %0d; TRUNCATED read %0d after as many truncated bursts and FFFF after %0d; a write cleared each to 0",
             dropped, dropped_over, truncated, over);
    $display("backpressure: clearing writes that landed with 4 drops and with 4 truncations in their cycle left DROPPED at %0d and TRUNCATED at %0d",
             tie_reads[0], tie_reads[1]);
  endtask

  // BADOP counts to 0xFFFF, holds there and is cleared by a write
  task automatic saturate_badop();
    cfg_write(ADDR_BADOP, 0);
    cfg_stream_bad(16'hFFFE);
    cfg_read(ADDR_BADOP);
    cfg_stream_bad(3);
    cfg_read(ADDR_BADOP);
    cfg_write(ADDR_BADOP, 0);
    cfg_read(ADDR_BADOP);
    response_record.delete();
    wait_responses();
    $display("bin wrap: BADOP read %0s after 65534 bad opcodes and 3 more, then after a write, in the empty bins",
             (response_record.size() == 3) ? $sformatf("%04h, %04h and %04h", response_record[0],
                                                      response_record[1], response_record[2]) : "?");
  endtask

  // Misplaced adc_first with adc_valid in every tenth slot, each followed by a
  // new alignment on the ninth slot after it, so the stream ends aligned. The
  // model is held through the errors and then told of them, which needs run
  // enable off and every ring row empty.
  task automatic framing_errors(int count);
    model_held = 1'b1;
    resume(adc_bin + 1);
    wait_adc_bin(adc_resume_bin);
    @(posedge core_clk);
    error_step  = adc_step + ((adc_group == 0) ? 1 : 0);
    error_count = count;
    wait (error_count == 0);
    wait_cycles(12);
    stop_stream();
    @(posedge core_clk);
    #1;
    model.pass_framing(count, adc_step - adc_skip_step);
    model_held = 1'b0;
    if (adc_group != model.next_group)
      fail("the bench and the model disagree on the group after the framing errors");
  endtask

  // FRAMING counts to 0xFFFF, holds there and is cleared by a write
  task automatic saturate_framing();
    int     expected [5] = '{16'hFFFE, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0001};
    longint first;

    // run enable off, every ring row written empty, a scene without gaps
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    cfg_write(ADDR_FRAMING, 0);
    cfg_fence();
    scene_noise(0, SCENE_BINS);
    wait_bins(RING_BINS);
    watchdog_ns += 11.0 * core_period * 16'hFFFF;
    response_record.delete();
    first = cycle;

    // below, at and past saturation, then a clear
    framing_errors(16'hFFFE);
    cfg_read(ADDR_FRAMING);
    wait_responses();
    framing_errors(1);
    cfg_read(ADDR_FRAMING);
    wait_responses();
    framing_errors(3);
    cfg_read(ADDR_FRAMING);
    cfg_write(ADDR_FRAMING, 16'h5A5A);
    cfg_read(ADDR_FRAMING);
    wait_responses();
    framing_errors(1);
    cfg_read(ADDR_FRAMING);
    wait_responses();

    if (response_record.size() != 5)
      fail($sformatf("%0d responses to the five FRAMING reads", response_record.size()));
    else
      foreach (expected[i])
        if (response_record[i] != expected[i])
          fail($sformatf("FRAMING read %04h at read %0d of the saturation, expected %04h",
                         response_record[i], i, expected[i]));
    $display("framing: FRAMING read %0s after 65534 errors, one more, three more, a write and one more, in %0d cycles",
             (response_record.size() == 5) ? $sformatf("%04h, %04h, %04h, %04h and %04h",
                                                      response_record[0], response_record[1],
                                                      response_record[2], response_record[3],
                                                      response_record[4]) : "?",
             cycle - first);
  endtask

  // The stream stays aligned and empty until shortly before bin 2^17, then
  // clusters cross the wrap, start right after it and split at 96 across it.
  // The bin number counts from the alignment, so the task follows the long
  // counter stretches of its run, whose bins count towards the wrap. The
  // configuration port is idle in the empty bins and carries the BADOP
  // saturation.
  task automatic bin_wrap();
    int base;
    int offset;
    int wrap;
    int pads [3] = '{12, 20, 27};
    int starts [3];
    int lengths [3];

    start_run(3, 2, 4, base);
    @(posedge core_clk);
    #1;
    offset = adc_bin - model.next_bin;
    if (adc_group != model.next_group)
      fail("the bench and the model disagree on the group");
    wrap = offset + 32'h20000;
    watchdog_ns += 8.0 * core_period * (wrap - adc_bin);
    scene_noise(wrap - 80, wrap + 90);
    scene_pulse(12, wrap - 6, wrap + 5, 400, 700);
    scene_pulse(20, wrap + 6, wrap + 8, 400, 700);
    scene_pulse(27, wrap - 50, wrap + 60, 400, 700);

    // the model is not stepped through the empty bins
    model_held = 1'b1;
    saturate_badop();
    if (adc_bin >= wrap - 100)
      fail("the BADOP stream outlasted the empty bins");
    wait_adc_bin(wrap - 100);
    @(posedge core_clk);
    #1;
    model.pass_empty(core_edge_cycle - model.now);
    model_held = 1'b0;
    if (adc_group != model.next_group || adc_bin - model.next_bin != offset)
      fail("the bench and the model disagree on the slot after the empty bins");
    wait_adc_bin(wrap - 80);
    resume(wrap - 70);
    wait_adc_bin(wrap + 80);
    drain();
    foreach (pads[i]) begin
      zsu_burst burst;
      burst = null;
      for (int k = model.channel_bursts[pads[i]].size() - 1; k >= 0; k--)
        if (model.channel_bursts[pads[i]][k].capture_cycles[0] >= cycle - 8 * 140) begin
          burst = model.channel_bursts[pads[i]][k];
          break;
        end
      starts[i]  = (burst == null) ? -1 : burst.start_bin;
      lengths[i] = (burst == null) ? -1 : burst.length();
    end
    if (starts[0] != 32'h20000 - 9 || lengths[0] != 17 || starts[1] != 3 || lengths[1] != 8 ||
        starts[2] != 43 || lengths[2] != 20 || model.channel_bursts[27][$ - 1].start_bin != 32'h20000 - 53)
      fail($sformatf("bursts at the bin wrap: channel 12 start %0d length %0d, channel 20 start %0d length %0d, channel 27 start %0d length %0d",
                     starts[0], lengths[0], starts[1], lengths[1], starts[2], lengths[2]));
    $display("bin wrap: %0d bins after alignment the bin number wrapped; channel 12 burst from bin %0d over 17 bins across the wrap, channel 20 from bin %0d, channel 27 split at 96 samples into bins %0d and %0d, headers and data as the model",
             32'h20000, starts[0], starts[1], model.channel_bursts[27][$ - 1].start_bin, starts[2]);
  endtask

  // -------------------------------------------------------------------------
  // Restart of run enable
  // -------------------------------------------------------------------------

  // Headers of one pad and its two neighbours, read from the output stream
  // apart from the scoreboard. A burst whose start bin is at or after the
  // first bin of the new run period holds samples captured after the restart.
  bit  restart_watch;
  int  restart_pad;
  int  restart_bin;
  int  restart_words;
  int  restart_pad_before;
  int  restart_pad_after;
  int  restart_halo_after;

  always @(posedge core_clk) begin
    int channel;
    int start;
    if (core_rst_n !== 1'b1)
      restart_words = 0;
    else if (restart_watch && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (restart_words > 0)
        restart_words--;
      else if (out_data[31:30] == 2'b10) begin
        channel       = out_data[29:25];
        start         = out_data[16:0];
        restart_words = (int'(out_data[24:18]) + 2) / 3;
        if (channel == restart_pad && start < restart_bin)
          restart_pad_before++;
        if (channel == restart_pad && start >= restart_bin)
          restart_pad_after++;
        if (channel >= restart_pad - 1 && channel <= restart_pad + 1 && start >= restart_bin) begin
          restart_halo_after++;
          if (restart_halo_after == 1)
            fail($sformatf("restart: header %h, channel %0d from bin %0d holds samples captured after the restart at bin %0d",
                           out_data, channel, start, restart_bin));
        end
      end
    end
  end

  function automatic void restart_arm(int pad);
    restart_watch      = 1'b1;
    restart_pad        = pad;
    restart_bin        = 32'h7FFF_FFFF;
    restart_pad_before = 0;
    restart_pad_after  = 0;
    restart_halo_after = 0;
  endfunction

  // bin number that the block gives the slot captured at a core_clk edge
  function automatic int block_bin(longint capture);
    return int'((model.next_bin + (model.next_group + capture - model.now - 1) / 8) & BIN_MASK);
  endfunction

  function automatic void scene_level(int first, int last, int level);
    for (int b = first; b < last; b++)
      for (int c = 0; c < CHANNELS; c++)
        scene[b % SCENE_BINS][c] = level;
  endfunction

  // A burst that the model does not expect can leave after the drain, so the
  // output is given eight more bins before the next step.
  task automatic restart_drain();
    go_quiet();
    drain();
    wait_bins(8);
  endtask

  // CTRL written with the stream running, so that the first slot to take the
  // new value is captured in group 0. Returns that slot's scene and block bins.
  task automatic timed_ctrl(int value, output int scene_bin, output int number);
    int     ahead;
    longint landing;
    longint first;
    timed_plan(ADDR_CTRL, 0, ahead, landing, first);
    scene_bin = slot_bin(first);
    number    = block_bin(first);
    timed_send(ADDR_CTRL, value, ahead, landing);
  endtask

  // Every sample is 300 on a pedestal of 600, with only pad 12 unmasked, so
  // every baseline settles at -300. PED[12] then drops to 300 with the samples
  // unchanged: pad 12 sits 300 above its frozen baseline and keeps itself and
  // pads 11 and 13 until run enable falls. After a clear and set of CTRL[0]
  // the baselines start again from 0, so pad 12 at its pedestal is no hit.
  task automatic baseline_restart();
    int     base;
    int     ahead;
    longint landing;
    longint first;
    int     write_bin;
    int     write_number;
    int     fall_bin;
    int     fall_number;
    int     rise_bin;
    int     level;
    int     waited;
    string  taken;

    restart_arm(12);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ADDR_MASK + c, c != 12);
      cfg_write(ADDR_PED + c, 600);
      cfg_write(ADDR_THR + c, 100);
    end
    set_filter(0, 0);
    start_run(0, 0, 4, base);
    scene_level(base, base + SCENE_BINS / 2, 300);
    resume(base);
    wait_adc_bin(base + 200);

    // pedestal update with no gap in the channel's samples
    timed_plan(ADDR_PED + 12, 3, ahead, landing, first);
    write_bin    = slot_bin(first);
    write_number = block_bin(first);
    level        = model.baseline[12] >>> 8;
    model_alt = new model;
    model_alt.own_open_bursts();
    out_burst_alt = out_burst;
    model.write_channel(ADDR_PED + 12, 16'(300), 0, first);
    model_alt.write_channel(ADDR_PED + 12, 16'(300), 1, first);
    split_seen = 1'b0;
    timed_send(ADDR_PED + 12, 300, ahead, landing);
    if (level != -300)
      fail($sformatf("restart: baseline of channel 12 at %0d when PED[12] is written, not -300", level));
    waited = 0;
    while (model_alt != null && waited < 8 * 120) begin
      @(posedge core_clk);
      waited++;
    end
    if (!split_seen)
      fail("restart: the PED[12] write gave the same output at either slot");
    taken = (split_taken == 0) ? "the first slot" : "the slot after";
    wait_adc_bin(write_bin + 100);

    // clear and set of CTRL[0], more than 32 cycles apart
    timed_ctrl(0, fall_bin, fall_number);
    wait_cycles(40);
    timed_ctrl(1, rise_bin, restart_bin);
    wait_adc_bin(rise_bin + 340);
    restart_drain();
    if (restart_pad_before == 0)
      fail("restart: channel 12 gave no burst before the fall of run enable");
    $display("restart: PED[12] from 600 to 300 in bin %0d with the baseline at %0d, taken at %s; channel 12 gave %0d bursts before the fall of run enable in bin %0d and %0d after the restart in bin %0d; channels 11 to 13 gave %0d bursts of samples captured after the restart",
             write_number, level, taken, restart_pad_before, fall_number, restart_pad_after,
             restart_bin, restart_halo_after);
  endtask

  // With stage 0 as an integrator (POLE0 1023) and the input 100 below the
  // pedestal for 400 bins, the samples of pad 25 and its baseline reach
  // -16384. The coefficients then return to 0 and the input to the pedestal
  // across a clear and set of CTRL[0]. A baseline left at -16384 would put
  // every later sample 16384 above it, over any threshold.
  task automatic undershoot_restart();
    int base;
    int fall_bin;
    int fall_number;
    int rise_bin;
    int level;

    go_quiet();
    drain();
    wait_responses();
    core_reset_for(4);
    restart_arm(25);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ADDR_MASK + c, c != 25);
      cfg_write(ADDR_PED + c, 600);
    end
    cfg_write(ADDR_THR + 25, 1023);
    set_filter(0, 0);
    cfg_write(ADDR_ZERO0 + 1, 1023);
    start_run(0, 0, 4, base);
    scene_level(base, base + SCENE_BINS / 2, 500);
    resume(base);
    wait_adc_bin(base + 400);

    // coefficients back to 0, input at the pedestal from the bin after the fall
    set_filter(0, 0);
    cfg_wait();
    level = model.baseline[25] >>> 8;
    timed_ctrl(0, fall_bin, fall_number);
    scene_level(fall_bin + 1, fall_bin + SCENE_BINS / 2, 600);
    wait_cycles(40);
    timed_ctrl(1, rise_bin, restart_bin);
    wait_adc_bin(rise_bin + 340);
    restart_drain();
    if (level > -16000)
      fail($sformatf("restart: baseline of channel 25 only at %0d after the integrator", level));
    $display("restart: channel 25 integrated 100 below its pedestal for %0d bins to a baseline of %0d; after the restart in bin %0d with the input at the pedestal, channels 24 to 26 gave %0d bursts of samples captured after the restart",
             fall_bin - base, level, restart_bin, restart_halo_after);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  task automatic run_workload();
    int base;
    int first;
    int episode;
    int tail;
    int period;
    int span;
    int episode_pads [8] = '{1, 4, 7, 10, 13, 16, 19, 21};

    ready_mode = 0;
    set_channels(150, 150, 60);
    set_filter(210, 200);
    start_run(3, 5, 4, base);

    // staggered clusters, each triplet kept for 96 of every 136 bins
    period = 136;
    span   = 96;
    first  = base + 4;
    for (int k = 0; k < 11; k++)
      for (int n = 0; n < 2; n++) begin
        int start;
        start = first + (k * period) / 11 + n * period;
        scene_pulse(3 * k + 1, start + 3, start + span - 6, 250, 900);
      end
    measure_from = first + period;
    measure_to   = first + 2 * period;

    // 23 channels start together and reach 96 samples in the same bin
    episode = first + 372;
    foreach (episode_pads[i])
      scene_pulse(episode_pads[i], episode + 3, episode + 162 - 6, 250, 900);

    // tail of shorter bursts on the other channels
    tail = episode + 175;
    scene_pulse(25, tail + 3, tail + 63 - 6, 250, 900);
    scene_pulse(28, tail + 13, tail + 10 + 81 - 6, 250, 900);
    scene_pulse(31, tail + 23, tail + 20 + 93 - 6, 250, 900);
    scene_pulse(22, tail + 33, tail + 30 + 72 - 6, 250, 900);

    resume(base);
    wait_adc_bin(tail + 130);
    drain();
    check_episode();
    begin
      longint lost;
      lost = model.kept_samples - delivered_samples;
      $display("FIGURE occupancy_pct %0.2f", 100.0 * model.kept_measured / model.input_measured);
      $display("FIGURE lost_samples %0d", lost);
      if (lost != 0)
        fail($sformatf("%0d kept samples were not delivered in untruncated bursts", lost));
      if (100.0 * model.kept_measured < 70.0 * model.input_measured)
        fail("occupancy below 70%");
    end
    go_quiet();
    read_counters();
  endtask

  // the episode's channels each close a 96-sample burst in one bin and continue
  function automatic void check_episode();
    int closing_bin;
    int closed [23];
    int continued [23];
    closing_bin = -1;
    for (int c = 0; c < 23; c++)
      for (int i = 0; i + 1 < model.channel_bursts[c].size(); i++) begin
        zsu_burst burst;
        zsu_burst next;
        burst = model.channel_bursts[c][i];
        next  = model.channel_bursts[c][i + 1];
        if (burst.length() == MAX_BURST && next.cluster == burst.cluster &&
            next.start_bin == burst.start_bin + MAX_BURST) begin
          if (closing_bin < 0)
            closing_bin = burst.start_bin;
          if (burst.start_bin == closing_bin) begin
            closed[c]    = 1;
            continued[c] = next.length() >= 63;
          end
        end
      end
    $display("episode: %0d channels closed 96 samples in bin %0d, %0d continued",
             closed.sum(), closing_bin + MAX_BURST - 1, continued.sum());
    if (closed.sum() != 23 || continued.sum() != 23)
      fail("the 23-channel episode did not form");
  endfunction

  task automatic run_backpressure();
    int base;
    ready_mode         = 2;
    ready_high_percent = 70;
    set_channels(120, 300);
    start_run(2, 4, 3, base);
    scene_random(base + 2, base + 300, 45, 5, 100, 0, 31);
    resume(base);
    wait_adc_bin(base + 310);
    drain();
    run_falls();
    saturate_counters();
    bin_wrap();
    go_quiet();
    read_counters();
  endtask

  // Run enable falls with the bursts of channels 20 to 23 open. The other groups'
  // rows read meanwhile are blank, so only those bursts see when the write lands.
  task automatic run_falls();
    int base;
    int stop;
    start_run(6, 2, 3, base);
    stop = base + 40;
    scene_pulse(21, base + 4, stop, 400, 900);
    scene_pulse(22, base + 4, stop, 400, 900);
    for (int b = stop - 16; b < stop; b++)
      for (int g = 0; g < 8; g++)
        scene_gap[b % SCENE_BINS][g] = g != 5;
    resume(base);
    adc_stop_bin = stop;
    wait_adc_bin(stop + 1);
    cfg_write(ADDR_CTRL, 0);
    cfg_wait();
    go_quiet();
    drain();
  endtask

  task automatic run_config();
    int base;
    int unmapped [12] = '{12'h007, 12'h00E, 12'h00F, 12'h014, 12'h015, 12'h020, 12'h0FF,
                          12'h120, 12'h1A0, 12'h1C0, 12'h7FF, 12'hFFF};

    ready_mode = 2;
    ready_high_percent = 80;

    // reset values, then every register written with all bits set and with random data
    read_all_registers();
    foreach (unmapped[i])
      cfg_read(unmapped[i]);
    wait_responses();
    for (int pass = 0; pass < 2; pass++) begin
      cfg_gap_max = pass ? 3 : 0;
      for (int address = 1; address < 12'h014; address++)
        if (address != ADDR_CTRL)
          cfg_write(address, pass ? 16'(scene_draw.word()) : 16'hFFFF);
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_write(ADDR_PED + c, pass ? 16'(scene_draw.word()) : 16'hFFFF);
        cfg_write(ADDR_THR + c, pass ? 16'(scene_draw.word()) : 16'hFFFF);
        cfg_write(ADDR_MASK + c, pass ? 16'(scene_draw.word()) : 16'hFFFF);
      end
      foreach (unmapped[i])
        cfg_write(unmapped[i], 16'hFFFF);
      read_all_registers();
      foreach (unmapped[i])
        cfg_read(unmapped[i]);
      wait_responses();
    end

    // REVISION reads 0x0200 and ignores writes
    response_record.delete();
    cfg_read(ADDR_REVISION);
    cfg_write(ADDR_REVISION, 16'hFEFD);
    cfg_read(ADDR_REVISION);
    cfg_write(ADDR_REVISION, 16'h0000);
    cfg_read(ADDR_REVISION);
    wait_responses();
    if (response_record.size() != 3)
      fail($sformatf("%0d responses to the three REVISION reads", response_record.size()));
    else if (response_record[0] != 16'h0200 || response_record[1] != 16'h0200 ||
             response_record[2] != 16'h0200)
      fail($sformatf("REVISION read %04h, then %04h and %04h after writes of FEFD and 0000, expected 0200",
                     response_record[0], response_record[1], response_record[2]));
    else
      $display("config: REVISION read 0200, and 0200 again after writes of FEFD and 0000");

    // bad opcodes are counted, and a write clears the count
    cfg_gap_max = 0;
    for (int i = 0; i < 6; i++)
      cfg_bad({(i % 2) ? 2'b11 : 2'b00, 14'(scene_draw.word())});
    cfg_read(ADDR_BADOP);
    cfg_write(ADDR_BADOP, 16'h1234);
    cfg_read(ADDR_BADOP);
    cfg_bad(16'hC000);
    cfg_read(ADDR_BADOP);
    wait_responses();

    // reads back up behind a stalled output until the FIFO is full
    ready_mode = 1;
    wait_cycles(20);
    ready_fell = 1'b0;
    for (int i = 0; i < 40; i++)
      cfg_read(ADDR_THR + i % CHANNELS);
    wait_cycles(600);
    if (!ready_fell)
      fail("config_ready stayed high behind a stalled output");
    ready_mode = 2;
    wait_responses();

    // reads and deferred writes while bursts stream
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ADDR_MASK + c, 0);
      cfg_write(ADDR_THR + c, (c >= 29) ? 1023 : 200);
    end
    set_channels(200, 200, 80);
    for (int c = 29; c < CHANNELS; c++)
      cfg_write(ADDR_THR + c, 1023);
    for (int k = 0; k < 3; k++) begin
      cfg_write(ADDR_ZERO0 + 2 * k, 0);
      cfg_write(ADDR_ZERO0 + 2 * k + 1, 0);
    end
    start_run(2, 2, 4, base);
    scene_random(base + 2, base + 200, 40, 20, 110, 0, 27);
    resume(base);
    cfg_gap_max = 2;
    while (adc_bin < base + 200) begin
      int address;
      case (scene_draw.range(5, 0))
        0: address = ADDR_PED + scene_draw.range(31, 0);
        1: address = ADDR_THR + scene_draw.range(31, 0);
        2: address = ADDR_MASK + scene_draw.range(31, 0);
        3: address = scene_draw.range(3, 1);
        4: address = ADDR_ZERO0 + scene_draw.range(5, 0);
        default: address = ADDR_PARAMS;
      endcase
      cfg_read(address);
      if (scene_draw.range(3, 0) == 0)
        cfg_write(scene_draw.range(3, 1), scene_draw.range(31, 0));
      if (scene_draw.range(3, 0) == 0)
        cfg_write(ADDR_ZERO0 + scene_draw.range(5, 0), scene_draw.range(1023, 0));
      if (scene_draw.range(3, 0) == 0)
        cfg_write(ADDR_MASK + 30 + scene_draw.range(1, 0), scene_draw.range(1, 0));
      cfg_wait();
      wait_cycles(scene_draw.range(40, 0));
    end
    drain();

    // the deferred settings act from the next rise of run enable
    for (int k = 0; k < 3; k++) begin
      cfg_write(ADDR_ZERO0 + 2 * k, 300);
      cfg_write(ADDR_ZERO0 + 2 * k + 1, 290);
    end
    cfg_write(ADDR_PRE, 5);
    cfg_write(ADDR_POST, 1);
    cfg_wait();
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    cfg_write(ADDR_CTRL, 1);
    cfg_fence();
    wait_bins(model.ring_delay() + 3);
    base = adc_bin + 2;
    scene_noise(base, base + 100);
    scene_random(base + 2, base + 80, 15, 10, 60, 0, 27);
    resume(base);
    wait_adc_bin(base + 90);
    drain();
    go_quiet();
    read_counters();
    read_all_registers();

    // short clears of run enable with bursts open, and STATUS[1] through the hold
    run_enable_phases();
    status_hold();
  endtask

  task automatic run_core_reset();
    int  base;

    ready_mode = 2;
    ready_high_percent = 85;
    set_channels(150, 200, 80);
    start_run(2, 3, 4, base);
    scene_random(base + 2, base + 150, 30, 60, 140, 0, 31);
    resume(base);

    // long pulse with a burst on the output and a write packet cut after its header
    wait_adc_bin(base + 60);
    for (int i = 0; i < 5000 && out_state != OUT_BURST; i++)
      @(posedge core_clk);
    cfg_request(REQUEST_HEADER, ADDR_THR + 26);
    cfg_wait();
    #2;
    core_rst_n = 1'b0;
    wait_cycles(40);
    while (adc_group != 3)
      @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;

    // The decoder's data word completes the write if its header was still in
    // the FIFO, and is dropped with it otherwise. It reads as a write header to
    // THR[5], which would swallow the next read.
    cfg_request(REQUEST_ORPHAN, 0, 16'h4145);
    wait_cycles(40);
    link_resolve();
    read_all_registers();

    // release at every group phase with the stream, output and config busy
    for (int phase = 0; phase < 8; phase++) begin
      set_channels(150, 200, 80);
      start_run(2, 3, 4, base);
      scene_random(base + 2, base + 40, 8, 20, 60, 0, 31);
      resume(base);
      wait_adc_bin(base + 25 + phase);
      @(posedge core_clk);
      #3;
      core_rst_n = 1'b0;
      wait_cycles(1 + 3 * phase);
      while (adc_group != phase)
        @(posedge core_clk);
      #2;
      core_rst_n = 1'b1;
      cfg_read(ADDR_CTRL);
      wait_responses();
    end

    // a one-cycle pulse after the FIFO has carried words: nothing is replayed
    for (int c = 0; c < 5; c++)
      cfg_write(ADDR_PED + c, 100 + c);
    cfg_bad(16'h0001);
    cfg_bad(16'hC002);
    cfg_fence();
    core_reset_for(1);
    wait_cycles(40);
    read_all_registers();

    // a write cut after its header, then its data word and a normal packet
    cut_header_reset();

    // a core reset while core_clk is stopped
    stopped_clock_reset();

    // configuration words through core resets
    core_reset_phases();
    short_core_pulses();
    long_core_reset();
    overlapping_resets();
    reset_ages();

    // a one-cycle pulse in mid-traffic, then traffic again
    set_channels(150, 200, 80);
    start_run(4, 2, 5, base);
    scene_random(base + 2, base + 100, 25, 30, 90, 0, 31);
    resume(base);
    wait_adc_bin(base + 50);
    core_reset_for(1);
    set_channels(150, 200, 80);
    start_run(1, 6, 4, base);
    scene_random(base + 2, base + 100, 25, 30, 90, 0, 31);
    resume(base);
    wait_adc_bin(base + 110);
    drain();
    go_quiet();
    read_counters();
  endtask

  task automatic run_cfg_reset();
    int  base;
    int  value;

    ready_mode = 0;
    set_channels(150, 200, 80);
    for (int c = 26; c < CHANNELS; c++)
      cfg_write(ADDR_THR + c, 1023);
    start_run(3, 3, 4, base);
    scene_random(base + 2, base + 330, 60, 20, 120, 0, 23);
    resume(base);
    wait_adc_bin(base + 20);

    for (int pass = 0; pass < 4; pass++) begin
      // a write cut after its header; the decoder drops the rest with its own reset
      cfg_request(REQUEST_HEADER, ADDR_PED + 28);
      cfg_wait();
      cfg_reset_for((pass % 2) ? 40 : 1);
      cfg_read(ADDR_PED + 28);
      cfg_write(ADDR_PED + 29, 16'(pass * 7 + 3));
      cfg_read(ADDR_PED + 29);
      wait_responses();

      // words in flight when the reset hits: the write either landed or did not
      value = model.read_register(ADDR_THR + 27);
      cfg_bad(16'h0002);
      cfg_fence();
      cfg_write(ADDR_THR + 27, 500 + pass);
      @(posedge cfg_clk);
      @(posedge cfg_clk);
      @(posedge cfg_clk);
      cfg_reset_for((pass % 2) ? 1 : 25);
      cfg_read(ADDR_THR + 27, value);
      wait_responses();
      cfg_write(ADDR_THR + 27, 16'(600 + pass));
      cfg_read(ADDR_THR + 27);
      wait_responses();
      wait_bins(20);
    end

    // pulses shorter than a cfg_clk period
    short_cfg_pulses();

    // a one-cycle reset after the FIFO has carried words: nothing is replayed
    for (int i = 0; i < 5; i++)
      cfg_bad(16'h0100 + i);
    cfg_write(ADDR_PED + 30, 77);
    cfg_fence();
    cfg_reset_for(1);
    cfg_read(ADDR_BADOP);
    cfg_read(ADDR_PED + 30);
    wait_responses();

    wait_adc_bin(base + 340);
    drain();
    go_quiet();
    read_counters();
    read_all_registers();

    // resets around a write on its way, then traffic again
    cfg_reset_sweep();
    set_channels(150, 200, 80);
    start_run(2, 3, 4, base);
    scene_random(base + 2, base + 60, 12, 10, 40, 0, 31);
    resume(base);
    wait_adc_bin(base + 70);
    drain();
    go_quiet();
    read_counters();
    read_all_registers();
  endtask

  task automatic run_overflow();
    int base;

    model.relaxed = 1'b1;
    ready_mode = 0;
    set_channels(150, 150, 60);
    start_run(0, 0, 4, base);

    // regions fill: a one-word burst, then 200 kept bins on every channel
    ready_mode = 1;
    for (int k = 0; k < 11; k++) begin
      scene_pulse(3 * k + 1, base + 2, base + 2, 300, 600);
      scene_pulse(3 * k + 1, base + 6, base + 205, 250, 900);
    end
    resume(base);
    wait_adc_bin(base + 230);
    wait_cycles(300);
    ready_mode = 0;
    drain();

    // the descriptor queue runs out: ten rounds of 32 single-sample bursts
    ready_mode = 1;
    base = adc_bin + 4;
    for (int round = 0; round < 10; round++)
      for (int k = 0; k < 11; k++)
        scene_pulse(3 * k + 1, base + 8 * round, base + 8 * round, 300, 600);
    wait_adc_bin(base + 90);
    wait_cycles(200);
    ready_mode = 0;
    drain();
    descriptor_count();
    go_quiet();
    check_overflow_counts();

    // exact again once everything has drained
    model.relaxed = 1'b0;
    model.bursts.delete();
    model.bursts_opened     = 0;
    model.headers_delivered = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      model.words_allocated[c] = 0;
      model.words_delivered[c] = 0;
    end
    cfg_write(ADDR_DROPPED, 0);
    cfg_write(ADDR_TRUNCATED, 0);
    start_run(2, 2, 4, base);
    scene_random(base + 2, base + 60, 12, 10, 50, 0, 31);
    resume(base);
    wait_adc_bin(base + 70);
    drain();
    go_quiet();
    read_counters();
  endtask

  // The descriptor count is taken through every number of openings in a slot, with and
  // without a release beside them, and then held to the queue's size by running the queue
  // out with out_ready low, once before and twice after a stretch in which openings
  // outrun the output, so that the queue stays exhausted while the packer frees entries.
  //
  // A hit on pad p keeps channels p-1 to p+1, so each row of mix_pads opens 1 to 4 bursts
  // in the slots of the eight groups, every count in two groups, and the four rows
  // rotate the counts over the groups:
  //   row 0: 1 2 3 4 1 2 3 4    row 1: 2 3 4 1 2 3 4 1
  //   row 2: 3 4 1 2 3 4 1 2    row 3: 4 1 2 3 4 1 2 3
  // 20 single-sample bursts a row. Every sixth bin they fill about 80% of the output's
  // cycles, so the packer reads a descriptor in about two cycles of five, beside the
  // openings of many slots; every third bin they outrun it.
  task automatic descriptor_count();
    int mix_pads [4][7] = '{'{4, 9, 13, 15, 23, 27, 30}, '{3, 7, 10, 16, 21, 25, 27},
                            '{0, 4, 7, 15, 19, 22, 28}, '{0, 3, 11, 15, 18, 24, 29}};
    int first [CHANNELS];
    int slots [5];
    int bursts;
    int missing;
    int base;

    // every count of openings, the queue flowing
    foreach (model.channel_bursts[c])
      first[c] = model.channel_bursts[c].size();
    ready_mode = 0;
    base = adc_bin + 4;
    for (int round = 0; round < 40; round++)
      foreach (mix_pads[round % 4][i])
        scene_pulse(mix_pads[round % 4][i], base + 6 * round, base + 6 * round, 300, 600);
    wait_adc_bin(base + 6 * 40 + 4);
    drain();
    count_openings(first, slots, bursts);
    missing = 0;
    foreach (model.channel_bursts[c])
      for (int i = first[c]; i < model.channel_bursts[c].size(); i++)
        missing += (model.channel_bursts[c][i].delivered != 1);
    $display("overflow: openings of 1 to 4 in %0d, %0d, %0d and %0d slots, %0d bursts, %0d not delivered whole",
             slots[1], slots[2], slots[3], slots[4], bursts, missing);
    if (bursts != 40 * 20 || slots[1] != 80 || slots[2] != 80 || slots[3] != 80 || slots[4] != 80)
      fail("the mixed stimulus does not open 1 to 4 bursts in 80 slots each");
    if (missing != 0)
      fail($sformatf("%0d bursts were dropped or cut while the descriptor queue flowed", missing));

    // Pairs: hits on pads 0, 7, 15, 23 and 31 open channels 0-1, 6-7, 14-15, 22-23 and
    // 30-31 two to a slot and 8, 16 and 24 alone, 13 a round; a hit on pad 9 opens 3
    // first. Of the 265 bursts that a stall takes, 262 = 20 x 13 + 2 are left after the
    // prime, so group 0's slot of round 20 finds 2 left for lanes 0 and 1.
    stall_exhaustion("two openings in a slot", 9, '{0, 7, 15, 23, 31}, 25, 2, '{0, 75, 125, 1, 0});

    // openings outrun the output, 50 rows three bins apart
    foreach (model.channel_bursts[c])
      first[c] = model.channel_bursts[c].size();
    base = adc_bin + 4;
    for (int round = 0; round < 50; round++)
      foreach (mix_pads[round % 4][i])
        scene_pulse(mix_pads[round % 4][i], base + 3 * round, base + 3 * round, 300, 600);
    wait_adc_bin(base + 3 * 50 + 4);
    drain();
    count_openings(first, slots, bursts);
    missing = 0;
    foreach (model.channel_bursts[c])
      for (int i = first[c]; i < model.channel_bursts[c].size(); i++)
        missing += (model.channel_bursts[c][i].delivered == 0);
    $display("overflow: openings outrun the output, %0d bursts, %0d dropped", bursts, missing);
    if (bursts != 50 * 20)
      fail("the outrunning stimulus does not open 20 bursts a bin");
    if (missing == 0)
      fail("the descriptor queue did not run out while the output flowed");

    // Triples: hits on pads 1, 5, ..., 29 open lanes 0 to 2 of every group, 24 a round
    // four bins apart, after a hit on pad 0 opens 2. 263 = 87 x 3 + 2 are left, so group
    // 7's slot of round 10 finds 2 left for three openings.
    stall_exhaustion("three openings in a slot", 0, '{1, 5, 9, 13, 17, 21, 25, 29}, 12, 4,
                     '{0, 0, 1, 96, 0});
    // Quads: hits on pads 4g+1 and 4g+2 open all four lanes of every group, 32 a round
    // five bins apart, after the same prime. 263 = 65 x 4 + 3 are left, so group 1's
    // slot of round 8 finds 3 left for four openings.
    stall_exhaustion("four openings in a slot", 0,
                     '{1, 2, 5, 6, 9, 10, 13, 14, 17, 18, 21, 22, 25, 26, 29, 30}, 9, 5,
                     '{0, 0, 1, 0, 72});
  endtask

  // Bursts of the model from first[] on, counted by the slot (bin and group) that opens
  // them: slots[k] is the number of slots that open k bursts.
  function automatic void count_openings(int first [CHANNELS], output int slots [5],
                                         output int bursts);
    int opened [int];
    bursts = 0;
    foreach (model.channel_bursts[c])
      for (int i = first[c]; i < model.channel_bursts[c].size(); i++) begin
        opened[8 * model.channel_bursts[c][i].start_bin + c / 4] += 1;
        bursts++;
      end
    foreach (slots[k])
      slots[k] = 0;
    foreach (opened[slot])
      slots[opened[slot]] += 1;
  endfunction

  // The descriptor queue runs out with out_ready low, from empty, under single-sample
  // bursts: one bin of hits on prime_pad, then rounds of hits on pads, spacing bins apart,
  // so that the arbiter has no more than one close a cycle to write. A hit on pad p keeps
  // channels p-1 to p+1. The bursts taken are the 256 entries and the nine descriptors
  // that the packer reads on the stalled port: the port register and the 8 words of the
  // output FIFO hold four whole bursts of two words and the header of a fifth, and four
  // more wait in its queue, 265 in all (Design Specification, Sections 8.3 and 9.1). The
  // bursts of the prime set which slot finds the last entries, given for each call below.
  task automatic stall_exhaustion(string label, int prime_pad, int pads [$], int rounds,
                                  int spacing, int expect_slots [5]);
    int base;
    int first [CHANNELS];
    int slots [5];
    int bursts;
    int expect_bursts;
    int headers_before;
    int delivered;

    foreach (model.channel_bursts[c])
      first[c] = model.channel_bursts[c].size();
    headers_before = headers_seen;
    ready_mode = 1;
    base = adc_bin + 4;
    scene_pulse(prime_pad, base, base, 300, 600);
    for (int round = 0; round < rounds; round++)
      foreach (pads[i])
        scene_pulse(pads[i], base + spacing * (round + 1), base + spacing * (round + 1), 300, 600);
    wait_adc_bin(base + spacing * (rounds + 1) + 8);
    wait_cycles(200);
    ready_mode = 0;
    drain();

    count_openings(first, slots, bursts);
    delivered = headers_seen - headers_before;
    expect_bursts = 0;
    foreach (expect_slots[k])
      expect_bursts += k * expect_slots[k];
    $display("overflow: queue run out by %s, %0d bursts, slots opening 1 to 4: %0d %0d %0d %0d, %0d delivered",
             label, bursts, slots[1], slots[2], slots[3], slots[4], delivered);
    if (bursts != expect_bursts || slots != expect_slots)
      fail($sformatf("the stimulus of %s does not open its %0d bursts in the planned slots", label,
                     expect_bursts));
    if (delivered < 256 + 9)
      fail($sformatf("%s: a burst was dropped with fewer than 256 descriptor entries reserved: %0d delivered, expected 265",
                     label, delivered));
    if (delivered > 256 + 9)
      fail($sformatf("%s: more bursts were taken than the descriptor queue and the stalled packer hold: %0d delivered, expected 265",
                     label, delivered));
  endtask

  // Truncation and drops depend on how far the packer has read, so here each channel's
  // delivered bursts are held to a per-cluster prefix of the unbounded-resource bursts, and
  // the counters to the number of truncated bursts and of clusters cut without truncation.
  task automatic check_overflow_counts();
    int channel_clusters [CHANNELS];
    int channel_drops [CHANNELS];
    int channel_truncations [CHANNELS];
    if (model.dropped_count != 0 || model.truncated_count != 0)
      fail("the overflow stimulus is not clean with unbounded resources");
    for (int c = 0; c < CHANNELS; c++) begin
      int i;
      i = 0;
      while (i < model.channel_bursts[c].size()) begin
        int  id;
        bit  missing;
        bit  cut;
        id      = model.channel_bursts[c][i].cluster;
        missing = 1'b0;
        cut     = 1'b0;
        while (i < model.channel_bursts[c].size() && model.channel_bursts[c][i].cluster == id) begin
          if (model.channel_bursts[c][i].delivered == 0)
            missing = 1'b1;
          if (model.channel_bursts[c][i].delivered == 2)
            cut = 1'b1;
          i++;
        end
        channel_clusters[c]    += 1;
        channel_drops[c]       += missing && !cut;
        channel_truncations[c] += cut;
      end
    end
    $display("overflow: %0d clusters, %0d dropped, %0d truncated", channel_clusters.sum(),
             channel_drops.sum(), channel_truncations.sum());
    if (channel_truncations.sum() == 0)
      fail("overflow run truncated no burst");
    for (int c = 0; c < CHANNELS; c++)
      if (channel_drops[c] == 0)
        fail($sformatf("overflow run dropped no burst of channel %0d", c));
    if (channel_truncations.sum() != truncated_seen)
      fail("truncated bursts do not match their clusters");
    model.dropped_count   = channel_drops.sum();
    model.truncated_count = channel_truncations.sum();
    cfg_read(ADDR_DROPPED);
    cfg_read(ADDR_TRUNCATED);
    wait_responses();
  endtask

  task automatic run_windows();
    int base;
    int gaps;
    int settings [6][2] = '{'{0, 0}, '{2, 3}, '{31, 31}, '{0, 31}, '{31, 0}, '{3, 2}};

    ready_mode = 0;
    garbage_ring();
    set_channels(150, 150, 80);
    gaps = 0;
    foreach (settings[i]) begin
      int pre;
      int post;
      int spacing;
      int halo;
      pre     = settings[i][0];
      post    = settings[i][1];
      spacing = pre + post + 8;
      start_run(pre, post, 3, base);

      // a slow ramp keeps the tracker moving, so a baseline that is not frozen shows
      for (int b = base; b < base + 3 * spacing + pre + 40; b++)
        for (int c = 0; c < CHANNELS; c++)
          scene[b % SCENE_BINS][c] = clamp10(bench_pedestal[c] + bench_level + (b - base) / 2 +
                                             scene_draw.range(3, 0));
      scene_pulse(0, base + pre + 30, base + pre + 30, 400, 400);
      scene_pulse(13, base + pre + 34, base + pre + 34, 400, 400);
      scene_pulse(31, base + pre + 38, base + pre + 38, 400, 400);
      scene_pulse(13, base + pre + 34 + spacing, base + pre + 34 + spacing, 300, 700);
      scene_pulse(13, base + pre + 42 + spacing + post / 2, base + pre + 42 + spacing + post / 2,
                  300, 700);
      scene_pulse(30, base + pre + 30 + 2 * spacing, base + pre + 31 + 2 * spacing, 300, 700);

      // a gap in adc_valid inside the halo of pad 13, longer at PRE 31
      halo = base + pre + 34;
      if (pre > 0 || post > 0) begin
        int first;
        int last;
        first = (pre > 0) ? halo - 1 : halo + 1;
        last  = first;
        if (pre == 31)
          first = halo - 5;
        for (int b = first; b <= last; b++)
          scene_gap[b % SCENE_BINS][3] = 1'b1;
        gaps++;
      end
      resume(base);
      wait_adc_bin(base + 3 * spacing + pre + 45);
      drain();
    end
    $display("windows: adc_valid gaps inside the halo of pad 13 at %0d of 6 settings, bursts cut and resumed as the model, baseline frozen across them",
             gaps);
    third_close();
    go_quiet();
    read_counters();
    run_restart();
  endtask

  // Channels 0 to 28 close two bursts each in bins t-1 and t, ahead of channels 29 to
  // 31, which close in bin t and again in t+2. Their first descriptors are still queued
  // when they are kept again in t+4, so that burst is dropped.
  task automatic third_close();
    int base;
    int t;
    start_run(0, 0, 3, base);
    t = base + 110;
    for (int pad = 0; pad < 28; pad++)
      scene_pulse(pad, t - 96, t, 400, 900);
    scene_pulse(30, t - 10, t, 400, 900);
    scene_pulse(30, t + 2, t + 2, 400, 900);
    scene_pulse(30, t + 4, t + 4, 400, 900);
    scene_pulse(30, t + 40, t + 42, 400, 900);
    resume(base);
    wait_adc_bin(t + 50);
    drain();
  endtask

  task automatic run_framing();
    int base;

    ready_mode = 0;
    set_channels(150, 200, 80);
    start_run(2, 3, 4, base);
    scene_random(base + 2, base + 40, 12, 20, 60, 0, 31);
    scene_gaps(base + 5, base + 40, 12);
    resume(base);

    // adc_first on a wrong group without adc_valid changes nothing
    scene_gap[(base + 10) % SCENE_BINS][5]   = 1'b1;
    scene_stray[(base + 10) % SCENE_BINS][5] = 1'b1;

    // misplaced adc_first with bursts open, hits ending three bins before
    wait_adc_bin(base + 44);
    scene_noise(base + 45, base + 80);
    scene_pulse(10, base + 40, base + 60, 300, 800);
    scene_pulse(20, base + 45, base + 60, 300, 800);
    wait_adc_bin(base + 63);
    while (adc_group != 4)
      @(negedge core_clk);
    adc_skip = 1'b1;
    wait_bins(30);

    // a second error, then a pause before the stream resumes
    base = adc_bin + 2;
    scene_noise(base, base + 120);
    scene_random(base, base + 30, 10, 10, 40, 0, 31);
    scene_random(base + 60, base + 100, 10, 10, 40, 0, 31);
    scene_gaps(base + 60, base + 100, 15);
    wait_adc_bin(base + 40);
    while (adc_group != 6)
      @(negedge core_clk);
    adc_skip = 1'b1;
    stop_stream();
    wait_bins(5);
    adc_hold = 1'b0;
    wait_adc_bin(base + 110);
    drain();

    // Realignment on the ninth cycle after an error. The adc_first of the eighth is
    // refused, so a block that took it would see the ninth as a second error.
    base = adc_bin + 2;
    scene_noise(base, base + 400);
    scene_random(base + 20, base + 40, 6, 5, 15, 0, 31);
    wait_adc_bin(base + 6);
    while (adc_group != 3)
      @(negedge core_clk);
    adc_skip_step = adc_step + 9;
    adc_skip      = 1'b1;
    wait_adc_bin(base + 50);
    drain();

    // An error in each cycle around a timed write that clears the count, offset
    // being the edge at which the error reaches FRAMING less the write's landing
    // edge. The write counts the error of its own edge, so the count reads one
    // from offset 0 on, zero before, and never the old count plus one.
    response_record.delete();
    for (int offset = -6; offset < 10; offset++) begin
      int     group;
      int     ahead;
      longint landing;
      longint first;
      for (int k = 0; k < 2; k++) begin
        wait_bins(3);
        while (adc_group == 0)
          @(negedge core_clk);
        adc_skip = 1'b1;
      end
      wait_bins(3);

      // error in group 2 or 3, so that every plan asks for an odd landing group
      group = 2 + (offset + 8) % 2;
      timed_plan(ADDR_FRAMING, (group + 3 - offset + 16) % 8, ahead, landing, first);
      error_step = landing + offset - FRAMING_EDGES - 1;
      if (error_step <= adc_step)
        fail($sformatf("no time to place an error at offset %0d of the FRAMING write", offset));
      else
        error_count = 1;
      timed_send(ADDR_FRAMING, 0, ahead, landing);
      wait_bins(3);
      if (offset == 0 && model.tie_events(ADDR_FRAMING) != 1)
        fail("the model has no framing error at the landing edge of the FRAMING write");
      cfg_read(ADDR_FRAMING);
    end
    wait_responses();
    if (response_record.size() != 16)
      fail($sformatf("%0d responses to the 16 FRAMING reads around a clearing write",
                     response_record.size()));
    else
      foreach (response_record[i])
        if (response_record[i] != ((i >= 6) ? 1 : 0))
          fail($sformatf("FRAMING read %04h for an error at offset %0d from the landing edge of the clearing write, expected %04h",
                         response_record[i], i - 6, (i >= 6) ? 1 : 0));
    begin
      string reads;
      reads = "";
      foreach (response_record[i])
        reads = {reads, $sformatf("%0d", response_record[i])};
      $display("framing: FRAMING read %s after timed clearing writes, for an error at offsets -6 to 9 from the landing edge",
               reads);
    end

    saturate_framing();

    // stale rows after realignment
    stale_realign();
    go_quiet();
    read_counters();
  endtask

  task automatic run_latency();
    int base;
    int settings [3][2] = '{'{0, 0}, '{5, 2}, '{20, 10}};
    int pads [6] = '{0, 5, 14, 19, 26, 31};

    ready_mode = 0;
    set_channels(150, 150, 80);
    latency_all = 1'b1;

    // isolated pulses, and from PRE 5 on a gap two bins before the hit
    foreach (settings[i]) begin
      int spacing;
      spacing = settings[i][0] + settings[i][1] + 12;
      start_run(settings[i][0], settings[i][1], 4, base);
      resume(base);
      foreach (pads[p]) begin
        int hit;
        hit = adc_bin + 4;
        scene_pulse(pads[p], hit, hit, 400, 600);
        if (settings[i][0] >= 3)
          scene_gap[(hit - 2) % SCENE_BINS][pads[p] / 4] = 1'b1;
        wait_bins(spacing + 2);
      end
      drain();
    end

    // bursts cut by the fall of run enable
    cut_by_fall();
    latency_all = 1'b0;
    run_enable_edges();

    $display("FIGURE header_latency_cycles %0d", latency_high);
    $display("latency: header latency beyond 8*D %0d to %0d cycles over %0d lone bursts; worst %0d over %0d untruncated, worst %0d over %0d truncated by a gap or the fall of run enable",
             latency_low, latency_high, latency_count, latency_full_high, latency_full_count,
             latency_truncated_high, latency_truncated_count);
    if (latency_high - latency_low > ARBITER_LAST - ARBITER_FIRST)
      fail("header latency varies by more than the descriptor write window");
    if (latency_truncated_count < 10 || latency_full_count < 10)
      fail("too few lone bursts for the latency figures");

    // bursts cut by a full region
    region_order();
    test_mode_resets();
    go_quiet();
    read_counters();
  endtask

  task automatic run_filter();
    int base;
    int shifts [4] = '{0, 7, 15, 2};

    ready_mode = 2;
    ready_high_percent = 90;
    foreach (shifts[i]) begin
      go_quiet();
      cfg_write(ADDR_CTRL, 0);
      for (int k = 0; k < model.tail_stages; k++) begin
        int zero;
        zero = (i == 3) ? 1023 : scene_draw.range(400, 0);
        cfg_write(ADDR_ZERO0 + 2 * k, zero);
        cfg_write(ADDR_ZERO0 + 2 * k + 1, (i == 3) ? 1023 - k : scene_draw.range(512 + zero / 2, zero));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        bench_pedestal[c] = scene_draw.range(400, 0);
        cfg_write(ADDR_PED + c, clamp10(bench_pedestal[c] + scene_draw.range(60, 0) - 30));
        cfg_write(ADDR_THR + c, (c % 11 == 5) ? scene_draw.range(40, 0) : scene_draw.range(700, 150));
      end
      start_run(scene_draw.range(6, 0), scene_draw.range(6, 0), shifts[i], base);
      scene_random(base + 2, base + 50, 15, 3, 30, 0, 31);
      resume(base);
      wait_adc_bin(base + 60);
    end

    // two masked channels driven into saturation, seen through a neighbour's halo
    go_quiet();
    cfg_write(ADDR_CTRL, 0);
    for (int k = 0; k < model.tail_stages; k++) begin
      cfg_write(ADDR_ZERO0 + 2 * k, 0);
      cfg_write(ADDR_ZERO0 + 2 * k + 1, k ? 0 : 1000);
    end
    noise = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bench_pedestal[c] = scene_draw.range(400, 0);
      cfg_write(ADDR_PED + c, (c == 9) ? 0 : (c == 20) ? 1023 : bench_pedestal[c] + bench_level);
      cfg_write(ADDR_THR + c, 200);
      cfg_write(ADDR_MASK + c, c == 9 || c == 20);
    end
    start_run(1, 1, 0, base);
    scene_pulse(9, base, base + 60, 1023 - bench_level, 1023 - bench_level);
    scene_pulse(20, base, base + 60, -1000, -1000);
    scene_pulse(10, base + 2, base + 2, 400, 400);
    scene_pulse(21, base + 2, base + 2, 400, 400);
    resume(base);
    wait_adc_bin(base + 80);
    drain();

    channel_writes();
    channel_writes_exact();
    go_quiet();
    read_counters();
  endtask

  task automatic run_random();
    int base;
    for (int round = 0; round < 4; round++) begin
      ready_mode = scene_draw.range(2, 0) == 0 ? 0 : 2;
      ready_high_percent = scene_draw.range(95, 75);
      cfg_gap_max = scene_draw.range(3, 0);
      set_channels(100, 400, 120);
      // Poles at or above the zeros leave no undershoot after a pulse, and the bound
      // keeps the total gain under two, so the pedestal offset stays below the lowest
      // threshold. A channel over its threshold from the first bin would hold its halo
      // and its baseline for good.
      begin
        int zero;
        zero = scene_draw.range(400, 0);
        set_filter(zero, scene_draw.range(zero + (1024 - zero) / (2 * model.tail_stages), zero));
      end
      start_run(scene_draw.range(12, 0), scene_draw.range(12, 0), scene_draw.range(8, 0), base);
      scene_random(base + 2, base + 55, 7, 1, 50, 0, 31);
      if (scene_draw.range(1, 0))
        scene_gaps(base + 2, base + 60, 6);
      resume(base);
      while (adc_bin < base + 80) begin
        case (scene_draw.range(7, 0))
          0: cfg_read(ADDR_PED + scene_draw.range(31, 0));
          1: cfg_read(ADDR_THR + scene_draw.range(31, 0));
          2: cfg_read(scene_draw.range(3, 1));
          3: cfg_write(scene_draw.range(3, 1), scene_draw.range(15, 0));
          default: wait_cycles(scene_draw.range(60, 1));
        endcase
        cfg_wait();
      end
      if (scene_draw.range(2, 0) == 0) begin
        while (adc_group == 0)
          @(negedge core_clk);
        adc_skip = 1'b1;
      end
      wait_adc_bin(base + 90);
      drain();
    end
    go_quiet();
    read_counters();
  endtask

  // The sign-off command takes twelve runs, so the restart cases close the
  // windows run, from a core reset of their own.
  task automatic run_restart();
    go_quiet();
    drain();
    wait_responses();
    core_reset_for(4);
    baseline_restart();
    undershoot_restart();
    read_counters();
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------

  // One initial block per run. Each run's sequence then compiles on its own:
  // a single block calling every run made the simulator build all of them into
  // one coroutine, and the bench's compile took about twenty minutes.
  task automatic announce();
    $display("run %s, seed %0d, core_clk %0.2f ns, cfg_clk %0.2f ns", test_name, seed,
             core_period, cfg_period);
  endtask

  function automatic bit known_run(string name);
    case (name)
      "workload",
      "backpressure",
      "config",
      "core_reset",
      "cfg_reset",
      "overflow",
      "windows",
      "framing",
      "latency",
      "filter",
      "random": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    #1;
    if (!known_run(test_name)) begin
      announce();
      start_bench();
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      announce();
      start_bench();
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "backpressure") begin
      announce();
      start_bench();
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "config") begin
      announce();
      start_bench();
      run_config();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "core_reset") begin
      announce();
      start_bench();
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "cfg_reset") begin
      announce();
      start_bench();
      run_cfg_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "overflow") begin
      announce();
      start_bench();
      run_overflow();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "windows") begin
      announce();
      start_bench();
      run_windows();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "framing") begin
      announce();
      start_bench();
      run_framing();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "latency") begin
      announce();
      start_bench();
      run_latency();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "filter") begin
      announce();
      start_bench();
      run_filter();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      announce();
      start_bench();
      run_random();
      finish_run();
    end
  end

endmodule
