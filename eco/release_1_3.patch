release_1_3.patch : the function of release 1.3 against release 1.2's sources

A write to DROPPED, TRUNCATED, FRAMING or BADOP clears the counter and
counts the events of its own cycle, and REVISION reads 0x0103. The patch
changes the RTL (zsu_regs), the bench and the model, and the rows of the
Interface Specification (Sections 2.2 and 4) and of the Design
Specification (Section 19.1) that state the outcome. make applies it to a
copy of rtl/, tb/, model/ and doc/ in build/eco/source (flow/metal.mk);
the sources of release 1.2 stay as they are. The layout change that
matches it is eco/release_1_3.tcl.

diff --git a/doc/interface.rst b/doc/interface.rst
index ecb7e36..d68f4f2 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -81,7 +81,7 @@ Address Name       Bits   Reset     Function
 0x003   SHIFT      [3:0]  4         baseline tracker shift, 0 to 15
 0x004   STATUS     [1:0]  0         read only: [0] aligned, [1] internal run enable
 0x005   PARAMS     [1:0]  TAIL      read only: TAIL_STAGES
-0x006   REVISION   [15:0] 0x0102    read only: [15:8] major and [7:0] minor release number
+0x006   REVISION   [15:0] 0x0103    read only: [15:8] major and [7:0] minor release number
 0x008   ZERO0      [9:0]  0         tail stage 0 zero coefficient, 1/1024 units
 0x009   POLE0      [9:0]  0         tail stage 0 pole coefficient, 1/1024 units
 0x00A   ZERO1      [9:0]  0         tail stage 1 zero coefficient
@@ -99,9 +99,12 @@ writes. PRE, POST, SHIFT and the coefficients act through their active
 copies, which load when the internal run enable rises (Section 10.4 of the
 Design Specification). STATUS[1] reads the internal run enable. It falls
 in the cycle after CTRL[0] is cleared, and rises in the cycle after CTRL[0]
-is set, but not earlier than 32 core_clk cycles after its last fall. A counter event in the
-same cycle as a write to that counter is lost, and the counter reads zero
-after the write.
+is set, but not earlier than 32 core_clk cycles after its last fall. A write to a counter
+clears it and counts the events of the write's own cycle: after the write
+the counter reads the number of those events, one for a single event and
+zero for none. A bad opcode and a write to BADOP are words of the
+configuration stream, which are taken one a cycle, so they never meet in
+one cycle and BADOP reads zero after a write.
 
 2.3 Per-channel registers
 -------------------------
@@ -160,7 +163,9 @@ register write, datapath read  A per-channel register (PED, THR, MASK) acts from
 setting write, run enable      A setting written in the cycle in which the internal run
 rise                           enable rises after its drain is not loaded. The active
                                copy keeps the old value until the next rise.
-counter event, counter write   The write wins. The event of that cycle is lost.
+counter event, counter write   The write clears the counter and the events of that
+                               cycle are counted: the counter then reads their number.
+                               For BADOP the case cannot arise (Section 2.2).
 write, then read, same         Packets are executed in order, so the read returns the
 register                       written value.
 read response, burst           Responses enter between bursts, never inside one. Their
diff --git a/doc/specification.rst b/doc/specification.rst
index 9c7fae3..c9faaae 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1193,8 +1193,9 @@ number needs no new base masks.
 
 REVISION (address 0x006, Interface Specification, Section 2.2) reads the
 major release number in bits [15:8] and the minor one in bits [7:0]. It
-reads 0x0102 from release 1.2 on. Each bit comes from a tie cell of its
-own (sky130_fd_sc_hd__conb_1, wrapper ``zsu_revision``), whose HI or LO
+reads 0x0102 at release 1.2 and 0x0103 from release 1.3 on. Each bit
+comes from a tie cell of its own (sky130_fd_sc_hd__conb_1, wrapper
+``zsu_revision``), whose HI or LO
 output is wired to exactly one gate of the register read multiplexer. The
 tie stands within 20 um of that gate. A metal revision sets a bit by
 moving that wire to the tie's other output.
diff --git a/model/zsu_model.sv b/model/zsu_model.sv
index e269653..7442afe 100644
--- a/model/zsu_model.sv
+++ b/model/zsu_model.sv
@@ -17,6 +17,7 @@ package zsu_model_pkg;
   localparam int RUN_BLOCKED   = 1000;
   localparam int RUN_HOLD      = 32;
   localparam int ACCESS_SPREAD = 2;
+  localparam int FRAMING_EDGES = 2;
 
   localparam int ADDR_CTRL      = 12'h000;
   localparam int ADDR_PRE       = 12'h001;
@@ -34,7 +35,7 @@ package zsu_model_pkg;
   localparam int ADDR_THR       = 12'h140;
   localparam int ADDR_MASK      = 12'h180;
 
-  localparam int REVISION       = 16'h0102;
+  localparam int REVISION       = 16'h0103;
 
   // -------------------------------------------------------------------------
   // One burst as the packer sends it
@@ -142,6 +143,15 @@ package zsu_model_pkg;
     int        badop_count;
     longint    now;
 
+    // per counter from DROPPED on, the landing edge of its last timed clear
+    // and the events at that edge
+    longint    counter_clear[4];
+    int        counter_tie[4];
+
+    // recent counter events and the edges at which they reach their counters
+    int        event_address[$];
+    longint    event_arrival[$];
+
     // per-channel writes waiting for the channel's slot that takes them
     int        deferred_address[$];
     int        deferred_value[$];
@@ -259,6 +269,12 @@ package zsu_model_pkg;
       truncated_count = 0;
       framing_count   = 0;
       badop_count     = 0;
+      for (int k = 0; k < 4; k++) begin
+        counter_clear[k] = -1;
+        counter_tie[k]   = 0;
+      end
+      event_address.delete();
+      event_arrival.delete();
       deferred_address.delete();
       deferred_value.delete();
       deferred_skip.delete();
@@ -417,9 +433,9 @@ package zsu_model_pkg;
         ADDR_PRE:       pre_register    = value;
         ADDR_POST:      post_register   = value;
         ADDR_SHIFT:     shift_register  = value;
-        ADDR_DROPPED:   dropped_count   = 0;
-        ADDR_TRUNCATED: truncated_count = 0;
-        ADDR_FRAMING:   framing_count   = 0;
+        ADDR_DROPPED:   dropped_count   = clear_counter(address);
+        ADDR_TRUNCATED: truncated_count = clear_counter(address);
+        ADDR_FRAMING:   framing_count   = clear_counter(address);
         ADDR_BADOP:     badop_count     = 0;
         default: ;
       endcase
@@ -437,6 +453,65 @@ package zsu_model_pkg;
         mask[address - ADDR_MASK] = value[0];
     endfunction
 
+    // -----------------------------------------------------------------------
+    // Status counters
+    // -----------------------------------------------------------------------
+
+    // A framing error reaches FRAMING two edges after its capture, and a drop
+    // or a truncation reaches its counter this many edges after the capture
+    // of the slot that reads the sample.
+    function int close_edges();
+      return 9 + 5 * tail_stages;
+    endfunction
+
+    // An event that reaches its counter before the landing edge of a timed
+    // clearing write is cleared. One at that edge or later is counted.
+    function void count_event(int address, longint arrival);
+      int index;
+      index = address - ADDR_DROPPED;
+      if (arrival < counter_clear[index])
+        return;
+      if (arrival == counter_clear[index])
+        counter_tie[index]++;
+      while (event_arrival.size() > 0 && event_arrival[0] < now) begin
+        void'(event_address.pop_front());
+        void'(event_arrival.pop_front());
+      end
+      event_address.push_back(address);
+      event_arrival.push_back(arrival);
+      case (address)
+        ADDR_DROPPED:   dropped_count++;
+        ADDR_TRUNCATED: truncated_count++;
+        default:        framing_count++;
+      endcase
+    endfunction
+
+    function int tie_events(int address);
+      return counter_tie[address - ADDR_DROPPED];
+    endfunction
+
+    // The count that a write leaves. With its landing edge known, the events
+    // of that edge and later ones already seen stay counted, otherwise the
+    // count restarts from zero. BADOP needs no landing edge, because a bad
+    // opcode and a write are separate words on the register bus.
+    function int clear_counter(int address);
+      int index;
+      int count;
+      index = address - ADDR_DROPPED;
+      if (link_landing <= now)
+        return 0;
+      counter_clear[index] = link_landing;
+      counter_tie[index]   = 0;
+      count                = 0;
+      for (int i = 0; i < event_arrival.size(); i++)
+        if (event_address[i] == address && event_arrival[i] >= link_landing) begin
+          count++;
+          if (event_arrival[i] == link_landing)
+            counter_tie[index]++;
+        end
+      return count;
+    endfunction
+
     // A per-channel write whose datapath effect starts at the channel's next valid
     // slot (skip 0) or the valid slot after it (skip 1). The write lands in the
     // register two cycles before run enable would reach the capture, and a slot
@@ -717,7 +792,7 @@ package zsu_model_pkg;
       open[channel]     = 0;
       current[channel]  = null;
       if (truncated)
-        truncated_count++;
+        count_event(ADDR_TRUNCATED, cycle + close_edges());
       bursts.push_back(burst);
       channel_bursts[channel].push_back(burst);
 
@@ -752,7 +827,7 @@ package zsu_model_pkg;
           open[channel]               = 1;
           bursts_opened++;
         end else begin
-          dropped_count++;
+          count_event(ADDR_DROPPED, cycle + close_edges());
           blocked[channel] = 1;
         end
       end
@@ -911,7 +986,7 @@ package zsu_model_pkg;
       end else if (adc_valid && adc_first && group != 0) begin
         aligned = 0;
         framing = 1;
-        framing_count++;
+        count_event(ADDR_FRAMING, cycle + FRAMING_EDGES);
       end
 
       // internal run enable at the capture
diff --git a/rtl/zsu_regs.v b/rtl/zsu_regs.v
index 254ac43..c5cdbc0 100644
--- a/rtl/zsu_regs.v
+++ b/rtl/zsu_regs.v
@@ -47,7 +47,7 @@ module zsu_regs #(
   localparam [11:0] ADDR_BADOP     = 12'h013;
 
   localparam [15:0] PARAMS_VALUE   = TAIL_STAGES;
-  localparam [15:0] REVISION_VALUE = 16'h0102;
+  localparam [15:0] REVISION_VALUE = 16'h0103;
 
   reg         ctrl_run;
   reg         run_enable;
@@ -195,7 +195,7 @@ module zsu_regs #(
   wire [16:0] framing_sum   = {1'b0, framing} + {16'd0, framing_evt};
   wire [16:0] badop_sum     = {1'b0, badop} + {16'd0, badop_evt};
 
-  // a write clears a counter and loses an event of the same cycle
+  // a write clears a counter and counts the events of its own cycle
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped   <= 16'd0;
@@ -204,22 +204,22 @@ module zsu_regs #(
       badop     <= 16'd0;
     end else begin
       if (reg_wr && reg_addr == ADDR_DROPPED)
-        dropped <= 16'd0;
+        dropped <= {13'd0, drop_count};
       else
         dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
 
       if (reg_wr && reg_addr == ADDR_TRUNCATED)
-        truncated <= 16'd0;
+        truncated <= {13'd0, trunc_count};
       else
         truncated <= truncated_sum[16] ? 16'hFFFF : truncated_sum[15:0];
 
       if (reg_wr && reg_addr == ADDR_FRAMING)
-        framing <= 16'd0;
+        framing <= {15'd0, framing_evt};
       else
         framing <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];
 
       if (reg_wr && reg_addr == ADDR_BADOP)
-        badop <= 16'd0;
+        badop <= {15'd0, badop_evt};
       else
         badop <= badop_sum[16] ? 16'hFFFF : badop_sum[15:0];
     end
diff --git a/tb/gubbio_zsu_tb.sv b/tb/gubbio_zsu_tb.sv
index a3326e4..769ed9f 100644
--- a/tb/gubbio_zsu_tb.sv
+++ b/tb/gubbio_zsu_tb.sv
@@ -395,7 +395,6 @@ module gubbio_zsu_tb;
   int  request_data [$];
   int  request_other [$];
   bit  cfg_busy;
-  int  cfg_writes;
   bit  ready_fell;
 
   always @(posedge cfg_clk)
@@ -471,7 +470,6 @@ module gubbio_zsu_tb;
   function automatic void link_apply(link_packet packet);
     case (packet.opcode)
       2'b01: begin
-        cfg_writes++;
         model.link_landing = packet.landing;
         if (model_alt != null)
           model_alt.link_landing = packet.landing;
@@ -1142,7 +1140,7 @@ module gubbio_zsu_tb;
   endfunction
 
   // A write packet offered at cfg_clk falling edges that the bench chooses, with
-  // the link idle. The data word goes out at the first falling edge, two or
+  // the link idle. The data word goes out at the first falling edge, least or
   // more ahead, at which the first slot that reads the new value is captured
   // after the model's next step and in the given group. The two clocks drift
   // by a core_clk cycle in 125 cfg_clk cycles, so every group comes within
@@ -1150,12 +1148,12 @@ module gubbio_zsu_tb;
   // time at which neither clock has an edge, so that the last falling edge
   // and the last core_clk edge are both settled.
   task automatic timed_plan(int address, int group, output int ahead, output longint landing,
-                            output longint first);
+                            output longint first, input int least = 2);
     cfg_wait();
     wait_responses();
     @(negedge cfg_clk);
     #0.01;
-    ahead = 1;
+    ahead = least - 1;
     do begin
       ahead++;
       landing = landing_edge(cfg_fall_time + (ahead + 1.5) * cfg_period);
@@ -2591,13 +2589,30 @@ module gubbio_zsu_tb;
           scene_gap[b % SCENE_BINS][g] = 1'b1;
   endfunction
 
+  // A timed write that clears a counter at the edge at which the slot of a sample
+  // in the given group drops or closes a burst. It is planned far enough ahead
+  // that the scene can still be rewritten from the bin before that sample's bin.
+  task automatic counter_tie_plan(int address, int group, output int ahead, output longint landing,
+                                  output int bin);
+    longint first;
+    longint capture;
+    timed_plan(address, (group + model.close_edges() + 1) % 8, ahead, landing, first, 30);
+    capture = landing - model.close_edges() - 8 * model.ring_delay();
+    bin     = slot_bin(capture);
+    if (slot_group(capture) != group || capture - 8 - group <= cycle)
+      fail($sformatf("write to %03h planned too late for the sample of its landing edge", address));
+  endtask
+
   // Channels 0 to 29 fill their regions with two bursts of 96 behind a stalled
   // output, then are kept every other bin, so each kept bin drops a burst. The
   // packer reads ahead of the stalled header, so channels 30 and 31 queue enough
   // words in front of the others.
-  task automatic dropped_stretch(int periods);
-    int base;
-    int first;
+  task automatic dropped_stretch(int periods, bit tie = 1'b0);
+    int     base;
+    int     first;
+    int     ahead;
+    longint landing;
+    int     bin;
     start_run(0, 0, 4, base);
     scene_noise(0, SCENE_BINS);
     scene_pulse(31, base + 2, base + 41, 400, 700);
@@ -2614,6 +2629,16 @@ module gubbio_zsu_tb;
     wait_adc_bin(first + 194);
     scene_noise(base, first + 192);
     scene_alternate(base + SCENE_BINS, first + 192 + SCENE_BINS, 0, 28, -1, 1'b0);
+
+    // DROPPED cleared in the cycle in which channels 12 to 15 drop, the last drops
+    if (tie) begin
+      counter_tie_plan(ADDR_DROPPED, 3, ahead, landing, bin);
+      scene_noise(bin - 1, bin + 2);
+      scene_pulse(13, bin, bin, 400, 700);
+      scene_pulse(14, bin, bin, 400, 700);
+      adc_stop_bin = bin + 2;
+      timed_send(ADDR_DROPPED, 0, ahead, landing);
+    end
     wait_adc_bin(adc_stop_bin + 2);
     go_quiet();
     ready_mode = 0;
@@ -2632,13 +2657,18 @@ module gubbio_zsu_tb;
     drain();
   endtask
 
-  // DROPPED and TRUNCATED count to 0xFFFF, hold there and are cleared by a write
+  // DROPPED and TRUNCATED count to 0xFFFF, hold there and are cleared by a write.
+  // A clearing write counts the drops or truncations of its own cycle.
   task automatic saturate_counters();
-    int base;
-    int dropped;
-    int dropped_over;
-    int truncated;
-    int over;
+    int     base;
+    int     dropped;
+    int     dropped_over;
+    int     truncated;
+    int     over;
+    int     ahead;
+    longint landing;
+    int     bin;
+    int     tie_reads [2];
 
     watchdog_ns += 3_000_000;
     ready_mode = 0;
@@ -2659,6 +2689,18 @@ module gubbio_zsu_tb;
       fail($sformatf("the DROPPED stretches gave %0d and %0d bursts, not below and above 65535",
                      dropped, dropped_over));
 
+    dropped_stretch(8, 1'b1);
+    response_record.delete();
+    cfg_read(ADDR_DROPPED);
+    wait_responses();
+    tie_reads[0] = (response_record.size() == 1) ? response_record[0] : -1;
+    if (model.tie_events(ADDR_DROPPED) != 4 || model.dropped_count != 4)
+      fail($sformatf("the model has %0d drops at the landing edge of the DROPPED write and %0d from it on, not 4",
+                     model.tie_events(ADDR_DROPPED), model.dropped_count));
+    if (tie_reads[0] != 4)
+      fail($sformatf("DROPPED read %04h after a clearing write that landed with 4 drops in its cycle, expected 0004",
+                     tie_reads[0]));
+
     start_run(0, 1, 4, base);
     cfg_write(ADDR_TRUNCATED, 0);
     cfg_fence();
@@ -2679,9 +2721,37 @@ module gubbio_zsu_tb;
     if (truncated >= 16'hFFFF || over <= 16'hFFFF)
       fail($sformatf("the TRUNCATED stretches gave %0d and %0d bursts, not below and above 65535",
                      truncated, over));
+
+    // TRUNCATED cleared in the cycle in which channels 0 to 3 close, the last closes
+    resume(adc_bin + 2 + (adc_bin - base) % 2);
+    adc_stop_bin = adc_resume_bin + 40;
+    wait_adc_bin(adc_resume_bin + 4);
+    counter_tie_plan(ADDR_TRUNCATED, 0, ahead, landing, bin);
+    scene_noise(bin - 1, bin + 3);
+    scene_pulse(1, bin, bin, 400, 700);
+    scene_pulse(2, bin, bin, 400, 700);
+    scene_gap[(bin + 1) % SCENE_BINS][0] = 1'b1;
+    adc_stop_bin = bin + 3;
+    timed_send(ADDR_TRUNCATED, 0, ahead, landing);
+    wait_adc_bin(adc_stop_bin + 2);
+    go_quiet();
+    drain();
+    response_record.delete();
+    cfg_read(ADDR_TRUNCATED);
+    wait_responses();
+    tie_reads[1] = (response_record.size() == 1) ? response_record[0] : -1;
+    if (model.tie_events(ADDR_TRUNCATED) != 4 || model.truncated_count != 4)
+      fail($sformatf("the model has %0d truncations at the landing edge of the TRUNCATED write and %0d from it on, not 4",
+                     model.tie_events(ADDR_TRUNCATED), model.truncated_count));
+    if (tie_reads[1] != 4)
+      fail($sformatf("TRUNCATED read %04h after a clearing write that landed with 4 truncations in its cycle, expected 0004",
+                     tie_reads[1]));
+
     scene_noise(0, SCENE_BINS);
     $display("backpressure: DROPPED read %0d after as many dropped bursts and FFFF after %0d; TRUNCATED read %0d after as many truncated bursts and FFFF after %0d; a write cleared each to 0",
              dropped, dropped_over, truncated, over);
+    $display("backpressure: clearing writes that landed with 4 drops and with 4 truncations in their cycle left DROPPED at %0d and TRUNCATED at %0d",
+             tie_reads[0], tie_reads[1]);
   endtask
 
   // BADOP counts to 0xFFFF, holds there and is cleared by a write
@@ -2989,7 +3059,7 @@ module gubbio_zsu_tb;
       wait_responses();
     end
 
-    // REVISION reads 0x0102 and ignores writes
+    // REVISION reads 0x0103 and ignores writes
     response_record.delete();
     cfg_read(ADDR_REVISION);
     cfg_write(ADDR_REVISION, 16'hFEFD);
@@ -2999,12 +3069,12 @@ module gubbio_zsu_tb;
     wait_responses();
     if (response_record.size() != 3)
       fail($sformatf("%0d responses to the three REVISION reads", response_record.size()));
-    else if (response_record[0] != 16'h0102 || response_record[1] != 16'h0102 ||
-             response_record[2] != 16'h0102)
-      fail($sformatf("REVISION read %04h, then %04h and %04h after writes of FEFD and 0000, expected 0102",
+    else if (response_record[0] != 16'h0103 || response_record[1] != 16'h0103 ||
+             response_record[2] != 16'h0103)
+      fail($sformatf("REVISION read %04h, then %04h and %04h after writes of FEFD and 0000, expected 0103",
                      response_record[0], response_record[1], response_record[2]));
     else
-      $display("config: REVISION read 0102, and 0102 again after writes of FEFD and 0000");
+      $display("config: REVISION read 0103, and 0103 again after writes of FEFD and 0000");
 
     // bad opcodes are counted, and a write clears the count
     cfg_gap_max = 0;
@@ -3487,10 +3557,16 @@ module gubbio_zsu_tb;
     wait_adc_bin(base + 50);
     drain();
 
-    // An error in each cycle after the write that clears the count. The write wins a
-    // tie, so the count reads zero or one and never the old count plus one.
-    for (int offset = 0; offset < 16; offset++) begin
-      int writes;
+    // An error in each cycle around a timed write that clears the count, offset
+    // being the edge at which the error reaches FRAMING less the write's landing
+    // edge. The write counts the error of its own edge, so the count reads one
+    // from offset 0 on, zero before, and never the old count plus one.
+    response_record.delete();
+    for (int offset = -6; offset < 10; offset++) begin
+      int     group;
+      int     ahead;
+      longint landing;
+      longint first;
       for (int k = 0; k < 2; k++) begin
         wait_bins(3);
         while (adc_group == 0)
@@ -3498,19 +3574,38 @@ module gubbio_zsu_tb;
         adc_skip = 1'b1;
       end
       wait_bins(3);
-      writes = cfg_writes;
-      cfg_write(ADDR_FRAMING, 0);
-      while (cfg_writes == writes)
-        @(negedge core_clk);
-      repeat (offset)
-        @(negedge core_clk);
-      while (adc_group == 0)
-        @(negedge core_clk);
-      adc_skip = 1'b1;
+
+      // error in group 2 or 3, so that every plan asks for an odd landing group
+      group = 2 + (offset + 8) % 2;
+      timed_plan(ADDR_FRAMING, (group + 3 - offset + 16) % 8, ahead, landing, first);
+      error_step = landing + offset - FRAMING_EDGES - 1;
+      if (error_step <= adc_step)
+        fail($sformatf("no time to place an error at offset %0d of the FRAMING write", offset));
+      else
+        error_count = 1;
+      timed_send(ADDR_FRAMING, 0, ahead, landing);
       wait_bins(3);
-      cfg_read(ADDR_FRAMING, 0);
+      if (offset == 0 && model.tie_events(ADDR_FRAMING) != 1)
+        fail("the model has no framing error at the landing edge of the FRAMING write");
+      cfg_read(ADDR_FRAMING);
     end
     wait_responses();
+    if (response_record.size() != 16)
+      fail($sformatf("%0d responses to the 16 FRAMING reads around a clearing write",
+                     response_record.size()));
+    else
+      foreach (response_record[i])
+        if (response_record[i] != ((i >= 6) ? 1 : 0))
+          fail($sformatf("FRAMING read %04h for an error at offset %0d from the landing edge of the clearing write, expected %04h",
+                         response_record[i], i - 6, (i >= 6) ? 1 : 0));
+    begin
+      string reads;
+      reads = "";
+      foreach (response_record[i])
+        reads = {reads, $sformatf("%0d", response_record[i])};
+      $display("framing: FRAMING read %s after timed clearing writes, for an error at offsets -6 to 9 from the landing edge",
+               reads);
+    end
 
     saturate_framing();
 
