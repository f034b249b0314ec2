// ===========================================================================
// zsu_model.sv : Gubbio-ZSU reference model at the output stream
// ===========================================================================

package zsu_model_pkg;

  localparam int CHANNELS      = 32;
  localparam int RING_BINS     = 64;
  localparam int MAX_BURST     = 96;
  localparam int REGION_WORDS  = 64;
  localparam int DESC_ENTRIES  = 256;
  localparam int BIN_MASK      = 17'h1FFFF;
  localparam int ARBITER_FIRST = 1;
  localparam int ARBITER_LAST  = 8;
  localparam int RUN_FIRST     = 7;
  localparam int RUN_LAST      = 10;
  localparam int RUN_BLOCKED   = 1000;
  localparam int RUN_HOLD      = 32;
  localparam int ACCESS_SPREAD = 2;
  localparam int FRAMING_EDGES = 2;

  localparam int ADDR_CTRL      = 12'h000;
  localparam int ADDR_PRE       = 12'h001;
  localparam int ADDR_POST      = 12'h002;
  localparam int ADDR_SHIFT     = 12'h003;
  localparam int ADDR_STATUS    = 12'h004;
  localparam int ADDR_PARAMS    = 12'h005;
  localparam int ADDR_REVISION  = 12'h006;
  localparam int ADDR_ZERO0     = 12'h008;
  localparam int ADDR_DROPPED   = 12'h010;
  localparam int ADDR_TRUNCATED = 12'h011;
  localparam int ADDR_FRAMING   = 12'h012;
  localparam int ADDR_BADOP     = 12'h013;
  localparam int ADDR_PED       = 12'h100;
  localparam int ADDR_THR       = 12'h140;
  localparam int ADDR_MASK      = 12'h180;

  localparam int REVISION       = 16'h0200;

  // -------------------------------------------------------------------------
  // One burst as the packer sends it
  // -------------------------------------------------------------------------

  class zsu_burst;
    int      channel;
    int      start_bin;
    bit      truncated;
    int      samples[$];
    int      filtered[$];
    longint  capture_cycles[$];
    int      cluster;
    int      delivered;
    int      close_lengths[$];
    int      ring_delay;
    longint  close_cycle;

    function int length();
      return samples.size();
    endfunction

    function bit [31:0] header();
      bit [31:0] word;
      word        = '0;
      word[31:30] = 2'b10;
      word[29:25] = channel[4:0];
      word[24:18] = length();
      word[17]    = truncated;
      word[16:0]  = start_bin[16:0];
      return word;
    endfunction

    function int data_words();
      return (length() + 2) / 3;
    endfunction

    function bit [31:0] data_word(int index);
      bit [31:0] word;
      word = '0;
      for (int k = 0; k < 3; k++) begin
        int position;
        position = 3 * index + k;
        if (position < length())
          word[29 - 10 * k -: 10] = samples[position][9:0];
      end
      return word;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // One slot between its capture and its ring read
  // -------------------------------------------------------------------------

  class zsu_slot;
    longint  cycle;
    int      group;
    int      bin;
    bit      enabled;
    bit      doubt;
    int      count;
    int      delay;
    int      window;
    int      shift;
  endclass

  // -------------------------------------------------------------------------
  // A change of the internal run enable as the ADC capture sees it
  // -------------------------------------------------------------------------

  class zsu_run_change;
    bit      value;
    longint  first;
    longint  last;
  endclass

  // -------------------------------------------------------------------------
  // Datapath and register model, stepped once per core_clk cycle
  // -------------------------------------------------------------------------

  class zsu_model;

    // build parameter, read from PARAMS
    int tail_stages = 2;

    // mode: exact resources, or unbounded resources with clusters tracked
    bit relaxed;

    // set while the packer is known to have read no word of a filling region
    bit regions_exact;

    // registers
    bit        run_enable;
    int        pre_register;
    int        post_register;
    int        shift_register;
    int        zero_register[3];
    int        pole_register[3];
    int        pedestal[CHANNELS];
    int        threshold[CHANNELS];
    bit        mask[CHANNELS];
    int        dropped_count;
    int        truncated_count;
    int        framing_count;
    int        badop_count;
    longint    now;

    // per counter from DROPPED on, the landing edge of its last timed clear
    // and the events at that edge
    longint    counter_clear[4];
    int        counter_tie[4];

    // recent counter events and the edges at which they reach their counters
    int        event_address[$];
    longint    event_arrival[$];

    // per-channel writes waiting for the channel's slot that takes them
    int        deferred_address[$];
    int        deferred_value[$];
    int        deferred_skip[$];
    longint    deferred_guard[$];
    longint    deferred_from[$];
    longint    last_valid_cycle[CHANNELS];
    int        reads_waiting;

    // core_clk edge at which the link lands the write being taken, or -1
    longint    link_landing;

    // internal run enable at the registers, in cycles of the model's accesses
    bit        run_internal;
    bit        rise_waiting;
    longint    rise_time;
    longint    rise_first;
    longint    rise_last;
    longint    fall_time;
    longint    fall_first;
    longint    fall_last;
    longint    status_times[$];
    longint    status_open_until;

    // internal run enable at the ADC capture
    bit            run_active;
    zsu_run_change run_changes[$];

    // active settings
    int        pre;
    int        post;
    int        shift;
    int        zero[3];
    int        pole[3];

    // alignment and slot counters
    bit        aligned;
    int        next_group;
    int        next_bin;
    int        holdoff;
    bit        previous_enabled;
    int        run_bins;
    zsu_slot   slots[$];

    // input stage state
    int        stage_input[3][CHANNELS];
    int        stage_output[3][CHANNELS];

    // ring buffer
    bit        ring_valid[RING_BINS][CHANNELS];
    int        ring_sample[RING_BINS][CHANNELS];
    bit        ring_measured[RING_BINS][CHANNELS];
    longint    ring_cycle[RING_BINS][CHANNELS];

    // keep decision and tracker
    int        age[CHANNELS];
    bit        age_uncertain[CHANNELS];
    int        age_read[CHANNELS];
    bit        age_read_uncertain[CHANNELS];
    bit        bin_hit[CHANNELS];
    bit        hit_doubt[CHANNELS];
    bit        next_keep[CHANNELS];
    bit        next_keep_uncertain[CHANNELS];
    int        baseline[CHANNELS];
    bit        previous_keep[CHANNELS];
    int        cluster[CHANNELS];

    // assembler
    bit        open[CHANNELS];
    bit        blocked[CHANNELS];
    zsu_burst  current[CHANNELS];
    int        words_allocated[CHANNELS];
    longint    pending_first[CHANNELS][$];
    longint    pending_last[CHANNELS][$];
    longint    arbiter_first;
    longint    arbiter_last;
    int        bursts_opened;

    // results
    zsu_burst  bursts[$];
    zsu_burst  channel_bursts[CHANNELS][$];
    longint    kept_samples;
    longint    kept_measured;
    longint    input_measured;
    int        ambiguous;
    string     ambiguity;

    // output progress, fed by the scoreboard
    int        headers_delivered;
    int        words_delivered[CHANNELS];

    function new();
      reset();
    endfunction

    // -----------------------------------------------------------------------
    // Reset and registers
    // -----------------------------------------------------------------------

    function void reset();
      run_enable     = 0;
      pre_register   = 0;
      post_register  = 0;
      shift_register = 4;
      for (int k = 0; k < 3; k++) begin
        zero_register[k] = 0;
        pole_register[k] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        pedestal[c]  = 0;
        threshold[c] = 10'h3FF;
        mask[c]      = 0;
      end
      dropped_count   = 0;
      truncated_count = 0;
      framing_count   = 0;
      badop_count     = 0;
      for (int k = 0; k < 4; k++) begin
        counter_clear[k] = -1;
        counter_tie[k]   = 0;
      end
      event_address.delete();
      event_arrival.delete();
      deferred_address.delete();
      deferred_value.delete();
      deferred_skip.delete();
      deferred_guard.delete();
      deferred_from.delete();
      link_landing = -1;
      for (int c = 0; c < CHANNELS; c++)
        last_valid_cycle[c] = -1000;
      follow_settings();

      run_internal = 0;
      rise_waiting = 0;
      rise_time    = -1000;
      fall_time    = -1000;
      fall_first   = -1000;
      fall_last    = -1000;
      status_times.delete();
      status_open_until = -1000;
      reads_waiting     = 0;
      run_active   = 0;
      run_changes.delete();

      aligned          = 0;
      next_group       = 0;
      next_bin         = 0;
      holdoff          = 0;
      previous_enabled = 0;
      run_bins         = 0;
      slots.delete();

      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 3; k++) begin
          stage_input[k][c]  = 0;
          stage_output[k][c] = 0;
        end
        for (int b = 0; b < RING_BINS; b++) begin
          ring_valid[b][c]    = 0;
          ring_sample[b][c]   = 0;
          ring_measured[b][c] = 0;
          ring_cycle[b][c]    = 0;
        end
        age[c]                 = 63;
        age_uncertain[c]       = 0;
        age_read[c]            = 63;
        age_read_uncertain[c]  = 0;
        bin_hit[c]             = 0;
        hit_doubt[c]           = 0;
        next_keep[c]           = 0;
        next_keep_uncertain[c] = 0;
        baseline[c]            = 0;
        previous_keep[c]       = 0;
        open[c]                = 0;
        blocked[c]             = 0;
        current[c]             = null;
        words_allocated[c]     = 0;
        words_delivered[c]     = 0;
        pending_first[c].delete();
        pending_last[c].delete();
        channel_bursts[c].delete();
      end
      arbiter_first     = 0;
      arbiter_last      = 0;
      bursts_opened     = 0;
      headers_delivered = 0;
      bursts.delete();
    endfunction

    function void follow_settings();
      pre   = pre_register;
      post  = post_register;
      shift = shift_register;
      for (int k = 0; k < 3; k++) begin
        zero[k] = zero_register[k];
        pole[k] = pole_register[k];
      end
    endfunction

    function bit [15:0] field_mask(int address);
      if (address == ADDR_CTRL)   return 16'h0001;
      if (address == ADDR_PRE)    return 16'h001F;
      if (address == ADDR_POST)   return 16'h001F;
      if (address == ADDR_SHIFT)  return 16'h000F;
      if (address >= ADDR_ZERO0 && address < ADDR_ZERO0 + 2 * tail_stages)
        return 16'h03FF;
      if (address >= ADDR_DROPPED && address <= ADDR_BADOP)
        return 16'hFFFF;
      if (address >= ADDR_PED && address < ADDR_PED + CHANNELS)   return 16'h03FF;
      if (address >= ADDR_THR && address < ADDR_THR + CHANNELS)   return 16'h03FF;
      if (address >= ADDR_MASK && address < ADDR_MASK + CHANNELS) return 16'h0001;
      return 16'h0000;
    endfunction

    function bit setting_address(int address);
      return address == ADDR_PRE || address == ADDR_POST || address == ADDR_SHIFT ||
             (address >= ADDR_ZERO0 && address < ADDR_ZERO0 + 2 * tail_stages);
    endfunction

    function int saturate_count(int count);
      return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    function bit [15:0] read_register(int address);
      for (int i = deferred_address.size() - 1; i >= 0; i--)
        if (deferred_address[i] == address)
          return 16'(deferred_value[i]);
      case (address)
        ADDR_CTRL:      return 16'(run_enable);
        ADDR_PRE:       return 16'(pre_register);
        ADDR_POST:      return 16'(post_register);
        ADDR_SHIFT:     return 16'(shift_register);
        ADDR_STATUS:    return {14'd0, run_internal, aligned};
        ADDR_PARAMS:    return 16'(tail_stages);
        ADDR_REVISION:  return 16'(REVISION);
        ADDR_DROPPED:   return 16'(saturate_count(dropped_count));
        ADDR_TRUNCATED: return 16'(saturate_count(truncated_count));
        ADDR_FRAMING:   return 16'(saturate_count(framing_count));
        ADDR_BADOP:     return 16'(saturate_count(badop_count));
        default: ;
      endcase
      if (address >= ADDR_ZERO0 && address < ADDR_ZERO0 + 2 * tail_stages) begin
        int stage;
        stage = (address - ADDR_ZERO0) / 2;
        return 16'((address[0]) ? pole_register[stage] : zero_register[stage]);
      end
      if (address >= ADDR_PED && address < ADDR_PED + CHANNELS)
        return 16'(pedestal[address - ADDR_PED]);
      if (address >= ADDR_THR && address < ADDR_THR + CHANNELS)
        return 16'(threshold[address - ADDR_THR]);
      if (address >= ADDR_MASK && address < ADDR_MASK + CHANNELS)
        return 16'(mask[address - ADDR_MASK]);
      return 16'h0000;
    endfunction

    // The other value that a read may return, or -1. STATUS[1] is either value
    // when the internal run enable changes within the spread of two accesses, or
    // when the read or the write of CTRL waited behind an earlier read.
    function int read_other(int address);
      if (address != ADDR_STATUS)
        return -1;
      if (reads_waiting > 0 || now <= status_open_until)
        return int'(read_register(address) ^ 16'h0002);
      foreach (status_times[i])
        if (status_times[i] >= now - ACCESS_SPREAD && status_times[i] <= now + ACCESS_SPREAD)
          return int'(read_register(address) ^ 16'h0002);
      return -1;
    endfunction

    function void write_register(int address, bit [15:0] data);
      bit [15:0] value;
      value = data & field_mask(address);
      if (setting_address(address) && (rise_waiting || run_internal) &&
          now >= rise_time - ACCESS_SPREAD && now <= rise_time + ACCESS_SPREAD)
        flag($sformatf("setting %03h written as run enable rises", address));
      case (address)
        ADDR_CTRL:      write_run(value[0]);
        ADDR_PRE:       pre_register    = value;
        ADDR_POST:      post_register   = value;
        ADDR_SHIFT:     shift_register  = value;
        ADDR_DROPPED:   dropped_count   = clear_counter(address);
        ADDR_TRUNCATED: truncated_count = clear_counter(address);
        ADDR_FRAMING:   framing_count   = clear_counter(address);
        ADDR_BADOP:     badop_count     = 0;
        default: ;
      endcase
      if (address >= ADDR_ZERO0 && address < ADDR_ZERO0 + 2 * tail_stages) begin
        if (address[0])
          pole_register[(address - ADDR_ZERO0) / 2] = value;
        else
          zero_register[(address - ADDR_ZERO0) / 2] = value;
      end
      if (address >= ADDR_PED && address < ADDR_PED + CHANNELS)
        pedestal[address - ADDR_PED] = value;
      if (address >= ADDR_THR && address < ADDR_THR + CHANNELS)
        threshold[address - ADDR_THR] = value;
      if (address >= ADDR_MASK && address < ADDR_MASK + CHANNELS)
        mask[address - ADDR_MASK] = value[0];
    endfunction

    // -----------------------------------------------------------------------
    // Status counters
    // -----------------------------------------------------------------------

    // A framing error reaches FRAMING two edges after its capture, and a drop
    // or a truncation reaches its counter this many edges after the capture
    // of the slot that reads the sample.
    function int close_edges();
      return 9 + 5 * tail_stages;
    endfunction

    // An event that reaches its counter before the landing edge of a timed
    // clearing write is cleared. One at that edge or later is counted.
    function void count_event(int address, longint arrival);
      int index;
      index = address - ADDR_DROPPED;
      if (arrival < counter_clear[index])
        return;
      if (arrival == counter_clear[index])
        counter_tie[index]++;
      while (event_arrival.size() > 0 && event_arrival[0] < now) begin
        void'(event_address.pop_front());
        void'(event_arrival.pop_front());
      end
      event_address.push_back(address);
      event_arrival.push_back(arrival);
      case (address)
        ADDR_DROPPED:   dropped_count++;
        ADDR_TRUNCATED: truncated_count++;
        default:        framing_count++;
      endcase
    endfunction

    function int tie_events(int address);
      return counter_tie[address - ADDR_DROPPED];
    endfunction

    // The count that a write leaves. With its landing edge known, the events
    // of that edge and later ones already seen stay counted, otherwise the
    // count restarts from zero. BADOP needs no landing edge, because a bad
    // opcode and a write are separate words on the register bus.
    function int clear_counter(int address);
      int index;
      int count;
      index = address - ADDR_DROPPED;
      if (link_landing <= now)
        return 0;
      counter_clear[index] = link_landing;
      counter_tie[index]   = 0;
      count                = 0;
      for (int i = 0; i < event_arrival.size(); i++)
        if (event_address[i] == address && event_arrival[i] >= link_landing) begin
          count++;
          if (event_arrival[i] == link_landing)
            counter_tie[index]++;
        end
      return count;
    endfunction

    // A per-channel write whose datapath effect starts at the channel's next valid
    // slot (skip 0) or the valid slot after it (skip 1). The write lands in the
    // register two cycles before run enable would reach the capture, and a slot
    // may read the register as late as the keep unit's last use of a setting. A
    // valid slot of the channel inside that span would leave the first slot that
    // sees the write open, so it is flagged. A caller that knows the first slot
    // to read the new value gives its capture cycle as first.
    function void write_channel(int address, bit [15:0] data, int skip, longint first = -1);
      int channel;
      channel = address % CHANNELS;
      if (first < 0 && last_valid_cycle[channel] >= now + RUN_FIRST - 2 - (7 + 5 * tail_stages))
        flag($sformatf("write to %03h lands near a valid slot of channel %0d", address, channel));
      deferred_address.push_back(address);
      deferred_value.push_back(int'(data & field_mask(address)));
      deferred_skip.push_back(skip);
      deferred_guard.push_back((first < 0) ? now + RUN_LAST : -1);
      deferred_from.push_back(first);
    endfunction

    function void take_deferred(int channel, bit valid, longint cycle);
      int i;
      i = 0;
      while (i < deferred_address.size()) begin
        if (deferred_address[i] % CHANNELS != channel || cycle < deferred_from[i]) begin
          i++;
        end else begin
          if (valid && cycle <= deferred_guard[i])
            flag($sformatf("valid slot of channel %0d while its write lands", channel));
          if (deferred_skip[i] == 0) begin
            write_register(deferred_address[i], 16'(deferred_value[i]));
            deferred_address.delete(i);
            deferred_value.delete(i);
            deferred_skip.delete(i);
            deferred_guard.delete(i);
            deferred_from.delete(i);
          end else begin
            if (valid)
              deferred_skip[i]--;
            i++;
          end
        end
      end
    endfunction

    // A copy that shares the closed bursts but owns its open ones
    function void own_open_bursts();
      for (int c = 0; c < CHANNELS; c++)
        if (current[c] != null)
          current[c] = new current[c];
    endfunction

    // -----------------------------------------------------------------------
    // Internal run enable
    // -----------------------------------------------------------------------

    // A write reaches the capture RUN_FIRST to RUN_LAST cycles after the model
    // sees it, because the crossing and the register bus take a varying number of
    // cycles. A rise waits RUN_HOLD cycles after the fall, so its window is the
    // later of the write's own and the fall's shifted by RUN_HOLD. The parser
    // takes one read at a time, so a write behind a waiting read is late by as
    // much as the output stream holds the response. With the link idle and its
    // landing edge known, the window is the one capture after that edge.
    function void write_run(bit value);
      longint early;
      longint late;
      early = now + RUN_FIRST;
      late  = now + RUN_LAST;
      if (reads_waiting > 0) begin
        late              = now + RUN_BLOCKED;
        status_open_until = now + RUN_BLOCKED + RUN_HOLD;
      end else if (link_landing > now) begin
        early = link_landing + 1;
        late  = early;
      end
      run_enable = value;
      if (!value) begin
        if (rise_waiting) begin
          if (now + ACCESS_SPREAD >= rise_time)
            flag("CTRL cleared as the internal run enable rises");
          rise_waiting = 0;
        end
        if (run_internal) begin
          run_internal = 0;
          fall_time    = now;
          fall_first   = early;
          fall_last    = late;
          status_times.push_back(now);
          add_run_change(0, fall_first, fall_last);
        end
      end else if (!run_internal && !rise_waiting) begin
        rise_waiting = 1;
        rise_time    = (now > fall_time + RUN_HOLD) ? now : fall_time + RUN_HOLD;
        rise_first   = (early > fall_first + RUN_HOLD) ? early : fall_first + RUN_HOLD;
        rise_last    = (late > fall_last + RUN_HOLD) ? late : fall_last + RUN_HOLD;
        follow_run();
      end
    endfunction

    function void follow_run();
      if (rise_waiting && now >= rise_time) begin
        rise_waiting = 0;
        run_internal = 1;
        follow_settings();
        status_times.push_back(rise_time);
        add_run_change(1, rise_first, rise_last);
      end
      while (status_times.size() > 0 && status_times[0] < now - 100)
        void'(status_times.pop_front());
    endfunction

    function void add_run_change(bit value, longint first, longint last);
      zsu_run_change change;
      change       = new();
      change.value = value;
      change.first = first;
      change.last  = last;
      run_changes.push_back(change);
    endfunction

    function void bad_opcode();
      badop_count++;
    endfunction

    function void clear_filters();
      for (int k = 0; k < 3; k++)
        for (int c = 0; c < CHANNELS; c++) begin
          stage_input[k][c]  = 0;
          stage_output[k][c] = 0;
        end
    endfunction

    // Every run period starts its baselines from 0. The rise comes after
    // the drain, when the keep unit holds no slot of the old period.
    function void clear_baselines();
      for (int c = 0; c < CHANNELS; c++)
        baseline[c] = 0;
    endfunction

    // The state that a stretch of at least 64 bins without a valid sample
    // leaves, for a stretch that the model is not stepped through: the ring
    // and the pad ages hold nothing of the stream before it, and the slot
    // counters have moved on by the steps left out.
    function void pass_empty(longint steps);
      longint position;
      position   = next_group + steps;
      next_group = int'(position % 8);
      next_bin   = int'((next_bin + position / 8) & BIN_MASK);
      holdoff    = 0;
      if (previous_enabled)
        run_bins = 63;
      slots.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int b = 0; b < RING_BINS; b++)
          ring_valid[b][c] = 0;
        age[c]                 = 63;
        age_uncertain[c]       = 0;
        age_read[c]            = 63;
        age_read_uncertain[c]  = 0;
        bin_hit[c]             = 0;
        hit_doubt[c]           = 0;
        next_keep[c]           = 0;
        next_keep_uncertain[c] = 0;
        previous_keep[c]       = 0;
      end
    endfunction

    // Framing errors that the stream gave while the model was held, with run
    // enable off and no valid row in the ring. The stream is aligned again, and
    // the next step is the given number of slots after the last alignment.
    function void pass_framing(int errors, longint steps);
      framing_count += errors;
      aligned        = 1;
      next_group     = 0;
      next_bin       = 0;
      pass_empty(steps);
    endfunction

    function int ring_delay();
      return pre + 2;
    endfunction

    function bit idle();
      for (int c = 0; c < CHANNELS; c++)
        if (open[c])
          return 0;
      return 1;
    endfunction

    function void flag(string text);
      ambiguous++;
      if (ambiguous == 1)
        ambiguity = text;
    endfunction

    // -----------------------------------------------------------------------
    // Arithmetic
    // -----------------------------------------------------------------------

    function int saturate15(int value);
      if (value > 16383)  return 16383;
      if (value < -16384) return -16384;
      return value;
    endfunction

    function int filter(int channel, int sample, bit valid);
      int value;
      value = sample - pedestal[channel];
      for (int k = 0; k < tail_stages; k++) begin
        int accumulator;
        int result;
        accumulator = pole[k] * stage_output[k][channel] - zero[k] * stage_input[k][channel] + 512;
        result      = saturate15(value + (accumulator >>> 10));
        if (valid) begin
          stage_input[k][channel]  = value;
          stage_output[k][channel] = result;
        end
        value = result;
      end
      return value;
    endfunction

    // -----------------------------------------------------------------------
    // Descriptor and region resources
    // -----------------------------------------------------------------------

    // The arbiter writes a descriptor one to eight cycles after its close, so pending counts
    // are kept for both ends of that range. Region and queue space are judged from what the
    // output has delivered, which lags the packer's reads. A decision that either bound leaves
    // open is flagged, because the run then depends on timing the specification does not fix.

    function int pending_count(int channel, longint cycle, bit late);
      int count;
      count = 0;
      for (int i = 0; i < pending_first[channel].size(); i++)
        if (late ? (pending_last[channel][i] >= cycle) : (pending_first[channel][i] > cycle))
          count++;
      return count;
    endfunction

    function void retire_pending(int channel, longint cycle);
      while (pending_first[channel].size() > 0 && pending_last[channel][0] < cycle) begin
        void'(pending_first[channel].pop_front());
        void'(pending_last[channel].pop_front());
      end
    endfunction

    function bit can_open(int channel, longint cycle);
      int  early;
      int  late;
      retire_pending(channel, cycle);
      early = pending_count(channel, cycle, 0);
      late  = pending_count(channel, cycle, 1);
      if ((early < 2) != (late < 2))
        flag($sformatf("channel %0d opens with a pending count of %0d or %0d", channel, early, late));
      if (late >= 2)
        return 0;
      return region_free(channel) && descriptor_free();
    endfunction

    function bit region_free(int channel);
      if (relaxed)
        return 1;
      if (words_allocated[channel] - words_delivered[channel] < REGION_WORDS)
        return 1;
      if (regions_exact)
        return 0;
      flag($sformatf("region of channel %0d may be full", channel));
      return 1;
    endfunction

    function bit descriptor_free();
      if (relaxed)
        return 1;
      if (bursts_opened - headers_delivered < DESC_ENTRIES)
        return 1;
      flag("descriptor queue may be full");
      return 1;
    endfunction

    function void close_burst(int channel, bit truncated, longint cycle);
      zsu_burst burst;
      burst             = current[channel];
      burst.truncated   = truncated;
      burst.close_cycle = cycle;
      open[channel]     = 0;
      current[channel]  = null;
      if (truncated)
        count_event(ADDR_TRUNCATED, cycle + close_edges());
      bursts.push_back(burst);
      channel_bursts[channel].push_back(burst);

      arbiter_first = (cycle + ARBITER_FIRST > arbiter_first + 1) ? cycle + ARBITER_FIRST : arbiter_first + 1;
      arbiter_last  = (cycle + ARBITER_LAST  > arbiter_last  + 1) ? cycle + ARBITER_LAST  : arbiter_last  + 1;
      pending_first[channel].push_back(arbiter_first);
      pending_last[channel].push_back(arbiter_last);
    endfunction

    // -----------------------------------------------------------------------
    // Burst assembler, one channel slot
    // -----------------------------------------------------------------------

    // ahead_doubt marks a read whose next slots may have lost run enable, so the
    // burst may also have closed here, truncated.
    function void assemble(int channel, bit keep_effective, bit keep_next, bit usable_next,
                           bit ahead_doubt, int out, int sample, int sample_bin,
                           longint capture_cycle, longint cycle);
      if (open[channel] && !keep_effective)
        flag($sformatf("open burst of channel %0d finds its next sample not kept", channel));

      if (blocked[channel] && !keep_effective)
        blocked[channel] = 0;

      if (keep_effective && !open[channel] && !blocked[channel]) begin
        if (can_open(channel, cycle)) begin
          current[channel]            = new();
          current[channel].channel    = channel;
          current[channel].start_bin  = sample_bin & BIN_MASK;
          current[channel].cluster    = cluster[channel];
          current[channel].ring_delay = ring_delay();
          open[channel]               = 1;
          bursts_opened++;
        end else begin
          count_event(ADDR_DROPPED, cycle + close_edges());
          blocked[channel] = 1;
        end
      end

      if (keep_effective && open[channel]) begin
        if (current[channel].length() % 3 == 0)
          words_allocated[channel]++;
        current[channel].samples.push_back(out);
        current[channel].filtered.push_back(sample);
        current[channel].capture_cycles.push_back(capture_cycle);
        if (current[channel].length() == MAX_BURST || !keep_next)
          close_burst(channel, 0, cycle);
        else if (!usable_next)
          close_burst(channel, 1, cycle);
        else if (current[channel].length() % 3 == 0 && region_full(channel)) begin
          close_burst(channel, 1, cycle);
          blocked[channel] = 1;
        end else if (ahead_doubt)
          current[channel].close_lengths.push_back(current[channel].length());
      end
    endfunction

    // A full region truncates at the third sample of a word. Region space
    // depends on the packer's progress, so the exact model flags the case.
    function bit region_full(int channel);
      if (relaxed || words_allocated[channel] - words_delivered[channel] < REGION_WORDS)
        return 0;
      if (regions_exact)
        return 1;
      flag($sformatf("region of channel %0d may be full at a word end", channel));
      return 0;
    endfunction

    // -----------------------------------------------------------------------
    // Ring read, keep decision and tracker of one slot, eight slots late
    // -----------------------------------------------------------------------

    // The slot is read once the eight slots after it have been captured, so
    // next_usable sees their enabled flags. Its tracker step still comes before
    // the hit compare of the channel's next slot, and it sees the ages as they
    // stood before the update at the end of its own bin.
    function void read_slot(zsu_slot slot);
      bit ahead_enabled;
      bit ahead_doubt;

      ahead_enabled = 1;
      ahead_doubt   = 0;
      for (int k = 0; k < 8; k++) begin
        if (!slots[k].enabled)
          ahead_enabled = 0;
        if (slots[k].doubt)
          ahead_doubt = 1;
      end

      // lanes in order, so closes in one slot queue lowest channel first
      for (int lane = 0; lane < 4; lane++) begin
        int  channel;
        int  read_bin;
        bit  read_valid;
        int  read_sample;
        bit  fresh;
        bit  usable;
        bit  usable_next;
        bit  keep_effective;
        bit  keep_next;
        bit  keep_doubtful;
        int  level;
        int  out;

        channel     = 4 * slot.group + lane;
        read_bin    = (slot.bin - slot.delay) & (RING_BINS - 1);
        read_valid  = ring_valid[read_bin][channel];
        read_sample = ring_sample[read_bin][channel];
        fresh       = slot.count >= slot.delay;
        usable      = read_valid && fresh && slot.enabled;
        usable_next = ring_valid[(read_bin + 1) & (RING_BINS - 1)][channel] &&
                      slot.count + 1 >= slot.delay && ahead_enabled;

        // keep decision
        keep_effective = next_keep[channel] && usable;
        if (next_keep_uncertain[channel] && usable)
          flag($sformatf("keep of channel %0d rests on an uncertain age", channel));
        keep_next     = 0;
        keep_doubtful = 0;
        for (int p = channel - 1; p <= channel + 1; p++)
          if (p >= 0 && p < CHANNELS) begin
            if (age_read_uncertain[p] && (age_read[p] == slot.window || age_read[p] == slot.window + 1))
              keep_doubtful = 1;
            if (age_read[p] <= slot.window)
              keep_next = 1;
          end
        next_keep[channel]           = keep_next;
        next_keep_uncertain[channel] = keep_doubtful;
        if (keep_doubtful && keep_effective)
          flag($sformatf("burst end of channel %0d rests on an uncertain age", channel));

        // a slot that run enable may have left
        if (slot.doubt && slot.enabled && read_valid && fresh && !(open[channel] && keep_effective))
          flag($sformatf("channel %0d reads a sample while run enable changes", channel));

        // tracker
        level = baseline[channel] >>> 8;
        out   = read_sample - level;
        if (out < 0)    out = 0;
        if (out > 1023) out = 1023;
        if (usable && !keep_effective)
          baseline[channel] = baseline[channel] + (((read_sample <<< 8) - baseline[channel]) >>> slot.shift);

        if (keep_effective && !previous_keep[channel])
          cluster[channel]++;
        previous_keep[channel] = keep_effective;
        if (keep_effective) begin
          kept_samples++;
          if (ring_measured[read_bin][channel])
            kept_measured++;
        end

        assemble(channel, keep_effective, keep_next, usable_next, ahead_doubt, out, read_sample,
                 slot.bin - slot.delay, ring_cycle[read_bin][channel], slot.cycle);
      end
    endfunction

    // -----------------------------------------------------------------------
    // One core_clk cycle at the ADC port
    // -----------------------------------------------------------------------

    function void step(bit adc_valid, bit adc_first, bit [39:0] adc_data, longint cycle, bit measure);
      int       group;
      int       bin;
      bit       framing;
      bit       enabled;
      bit       run_doubt;
      zsu_slot  slot;

      group   = next_group;
      bin     = next_bin;
      framing = 0;
      now     = cycle;

      // alignment
      if (!aligned) begin
        if (adc_valid && adc_first && holdoff == 0) begin
          // a bin cut short by re-alignment may or may not advance the ages
          if (group != 0)
            for (int p = 0; p < CHANNELS; p++)
              if (age[p] < 63)
                age_uncertain[p] = 1;
          aligned = 1;
          group   = 0;
          bin     = 0;
          for (int p = 0; p < CHANNELS; p++) begin
            bin_hit[p]   = 0;
            hit_doubt[p] = 0;
          end
        end
      end else if (adc_valid && adc_first && group != 0) begin
        aligned = 0;
        framing = 1;
        count_event(ADDR_FRAMING, cycle + FRAMING_EDGES);
      end

      // internal run enable at the capture
      follow_run();
      while (run_changes.size() > 0 && cycle >= run_changes[0].last) begin
        run_active = run_changes[0].value;
        if (!run_active)
          clear_filters();
        else
          clear_baselines();
        void'(run_changes.pop_front());
      end
      run_doubt = run_changes.size() > 0 && cycle >= run_changes[0].first &&
                  run_changes[0].value != run_active && aligned && !framing;
      if (run_doubt && adc_valid && !run_active)
        flag("ADC samples arrive while run enable rises");

      enabled = aligned && run_active && !framing;
      if (enabled) begin
        if (!previous_enabled)
          run_bins = 0;
        else if (group == 0 && run_bins < 63)
          run_bins++;
      end
      previous_enabled = enabled;

      slot         = new();
      slot.cycle   = cycle;
      slot.group   = group;
      slot.bin     = bin;
      slot.enabled = enabled;
      slot.doubt   = run_doubt;
      slot.count   = run_bins;
      slot.delay   = ring_delay();
      slot.window  = pre + post;
      slot.shift   = shift;
      slots.push_back(slot);
      if (slots.size() > 8)
        read_slot(slots.pop_front());

      // input stage and ring write
      for (int lane = 0; lane < 4; lane++) begin
        int  channel;
        bit  valid;
        int  sample;
        int  level;
        bit  hit;

        channel = 4 * group + lane;
        valid   = enabled && adc_valid;
        if (deferred_address.size() > 0)
          take_deferred(channel, valid, cycle);
        if (valid)
          last_valid_cycle[channel] = cycle;
        sample  = filter(channel, int'(adc_data[10 * lane +: 10]), valid);
        level   = baseline[channel] >>> 8;
        hit     = valid && !mask[channel] && (sample - level > threshold[channel]);
        if (hit && run_doubt)
          hit_doubt[channel] = 1;
        else if (hit)
          bin_hit[channel] = 1;
        if (valid)
          input_measured += measure;

        ring_valid[bin & (RING_BINS - 1)][channel]    = valid;
        ring_sample[bin & (RING_BINS - 1)][channel]   = sample;
        ring_measured[bin & (RING_BINS - 1)][channel] = measure;
        ring_cycle[bin & (RING_BINS - 1)][channel]    = cycle;
      end

      // bin end, with the ages before it kept for the reads still to come
      if (group == 7) begin
        for (int p = 0; p < CHANNELS; p++) begin
          age_read[p]           = age[p];
          age_read_uncertain[p] = age_uncertain[p];
          if (bin_hit[p]) begin
            age[p]           = 0;
            age_uncertain[p] = 0;
          end else if (hit_doubt[p]) begin
            // a hit that run enable may have missed is one bin of age at most
            if (age[p] != 0 || age_uncertain[p])
              flag($sformatf("pad %0d hit while run enable changes", p));
            age[p]           = 0;
            age_uncertain[p] = 1;
          end else if (age[p] < 63)
            age[p]++;
          if (age[p] == 63)
            age_uncertain[p] = 0;
          bin_hit[p]   = 0;
          hit_doubt[p] = 0;
        end
        next_bin = (bin + 1) & BIN_MASK;
      end else
        next_bin = bin;
      next_group = (group + 1) % 8;

      if (holdoff > 0)
        holdoff--;
      if (framing)
        holdoff = 8;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Configuration words on the link side around a core reset
  // -------------------------------------------------------------------------

  localparam int     LINK_LOST    = 0;
  localparam int     LINK_FREE    = 1;
  localparam int     LINK_KEPT    = 2;
  localparam longint LINK_NEVER   = 64'h4000_0000_0000_0000;
  localparam int     LINK_HISTORY = 64;

  // Take bounds in core_clk edges, numbered from the start. The write pointer
  // passes a two-flop synchronizer, so the link side takes a word at the third
  // edge after its FIFO write, or the fourth if the pointer settles late, and
  // at most one word per edge. After a read header it waits for the response
  // to leave the response register, which is six edges or more after the read
  // reaches the registers and three edges or more after the packer takes it,
  // and the packer takes it before the response is sent. Words held through a
  // core reset are taken from the fifth edge after the release, or the
  // seventh. The reset loses the words taken up to the second edge after it
  // falls, or the third.
  class zsu_link;
    longint  edges;
    longint  words;
    bit      released = 1;
    longint  release_edge;

    realtime word_time[$];
    longint  word_after[$];
    bit      word_read[$];
    longint  word_sent[$];
    bit      word_held[$];
    longint  word_resume[$];
    int      word_status[$];
    longint  take_low[$];
    longint  take_high[$];

    // every rising core_clk edge; words come in time order, so only the
    // newest can still wait for their first edge
    function void core_edge(realtime time_ns);
      edges++;
      for (int i = word_time.size() - 1; i >= 0 && word_after[i] < 0; i--)
        if (word_time[i] < time_ns)
          word_after[i] = edges - 1;
    endfunction

    // a word written into the FIFO at a cfg_clk edge, numbered from the start
    function longint write(realtime time_ns, bit read_header);
      word_time.push_back(time_ns);
      word_after.push_back(-1);
      word_read.push_back(read_header);
      word_sent.push_back(-1);
      word_held.push_back(!released);
      word_resume.push_back(LINK_NEVER);
      word_status.push_back(LINK_KEPT);
      if (word_time.size() > LINK_HISTORY) begin
        void'(word_time.pop_front());
        void'(word_after.pop_front());
        void'(word_read.pop_front());
        void'(word_sent.pop_front());
        void'(word_held.pop_front());
        void'(word_resume.pop_front());
        void'(word_status.pop_front());
      end
      words++;
      return words - 1;
    endfunction

    function int index(longint word);
      longint position;
      position = word - (words - word_time.size());
      return (position < 0 || position >= word_time.size()) ? -1 : int'(position);
    endfunction

    function void response_sent(longint word, longint edge_number);
      int i;
      i = index(word);
      if (i >= 0)
        word_sent[i] = edge_number;
    endfunction

    // link clear of a configuration reset
    function void clear();
      word_time.delete();
      word_after.delete();
      word_read.delete();
      word_sent.delete();
      word_held.delete();
      word_resume.delete();
      word_status.delete();
    endfunction

    function void core_reset();
      released = 0;
    endfunction

    // the words held through the reset resume from its release
    function void core_release();
      released     = 1;
      release_edge = edges;
      foreach (word_time[i])
        if (word_held[i] && word_resume[i] == LINK_NEVER)
          word_resume[i] = edges + 5;
    endfunction

    function longint later(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    function void take_bounds();
      take_low.delete();
      take_high.delete();
      foreach (word_time[i]) begin
        longint first;
        longint low;
        longint high;
        first = (word_after[i] < 0) ? edges : word_after[i];
        low   = first + 3;
        high  = first + 4;
        if (i > 0) begin
          low  = later(low, take_low[i - 1] + 1);
          high = later(high, take_high[i - 1] + 1);
          if (word_read[i - 1]) begin
            low = later(low, take_low[i - 1] + 9);
            if (word_sent[i - 1] < 0)
              high = LINK_NEVER;
            else
              high = later(high, later(take_high[i - 1] + 10, word_sent[i - 1] + 5));
          end
        end
        if (word_held[i]) begin
          low  = later(low, word_resume[i]);
          high = later(high, word_resume[i] + 2);
        end
        take_low.push_back(low);
        take_high.push_back(high);
      end
    endfunction

    // a core reset whose first core_clk edge is first_edge; the words that
    // stay are held until the release
    function void classify(longint first_edge);
      take_bounds();
      foreach (word_time[i]) begin
        if (take_high[i] <= first_edge + 1)
          word_status[i] = LINK_LOST;
        else if (take_low[i] > first_edge + 2)
          word_status[i] = LINK_KEPT;
        else
          word_status[i] = LINK_FREE;
        if (word_status[i] != LINK_LOST) begin
          word_held[i]   = 1;
          word_resume[i] = released ? release_edge + 5 : LINK_NEVER;
        end else
          word_read[i] = 0;
      end
    endfunction

    // a read that the reset lost leaves no response to wait for
    function void read_lost(longint word);
      int i;
      i = index(word);
      if (i >= 0)
        word_read[i] = 0;
    endfunction

    // a word held through a core reset that the link side may not have taken yet
    function bit holding();
      take_bounds();
      foreach (word_time[i])
        if (word_held[i] && take_high[i] >= edges)
          return 1;
      return 0;
    endfunction

    // the latest edge at which the link side takes a word, after take_bounds
    function longint latest_take(longint word);
      int i;
      i = index(word);
      return (i < 0 || i >= take_high.size()) ? -1 : take_high[i];
    endfunction

    function int status(longint word);
      int i;
      i = index(word);
      return (i < 0) ? LINK_LOST : word_status[i];
    endfunction
  endclass

endpackage
