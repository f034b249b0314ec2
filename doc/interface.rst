.. ===========================================================================
.. interface.rst : Gubbio-ZSU ports and registers
.. ===========================================================================

==================================
Gubbio-ZSU Interface Specification
==================================

1 Ports
=======

The ports of ``gubbio_zsu`` are listed below, grouped by interface. Budgets
apply in func mode and count from the mean clock arrival at the port
registers. Every port is driven by sky130_fd_sc_hd__buf_4 and loaded with
20 fF.

================================ === ===== ========= ==================================
Port                             Dir Edge  Clock     Function
================================ === ===== ========= ==================================
adc_data[39:0]                   in  south core_clk  four samples, lane j in 10j+9:10j
adc_valid                        in  south core_clk  samples present this cycle
adc_first                        in  south core_clk  group 0 of a time bin
raw_in_data[63:0]                in  south core_clk  raw-mode bus from the link block
raw_in_valid                     in  south core_clk  raw word present
out_data[31:0]                   out north core_clk  output stream word
out_valid                        out north core_clk  word present
out_ready                        in  north core_clk  link block accepts the word
raw_out_data[63:0]               out north core_clk  raw bus, two cycles after input
raw_out_valid                    out north core_clk  raw word present
config_data[15:0]                in  west  cfg_clk   configuration stream word
config_valid                     in  west  cfg_clk   word present
config_ready                     out west  cfg_clk   block accepts the word
core_clk                         in  south           80 MHz core clock
core_rst_n                       in  south           core reset, active low, asynchronous
cfg_clk                          in  west            40 MHz configuration clock
cfg_rst_n                        in  west            configuration reset, active low
scan_in[15:0]                    in  west  both      scan chain inputs, chain 15 cfg_clk
scan_out[15:0]                   out west  both      scan chain outputs
scan_en                          in  west            scan shift enable
test_mode                        in  west            test mode, bypasses reset synchronizers
================================ === ===== ========= ==================================

The port budgets are listed below.

============================= ================= ===================
Ports                         Input delay       Output delay
============================= ================= ===================
adc_*                         5.0 ns
raw_in_*                      6.25 ns
out_ready                     5.6 ns
out_data, out_valid                             5.6 ns
raw_out_*                                       6.25 ns
config_*                      10 ns (cfg_clk)   10 ns (cfg_clk)
all ports, capture and shift  10 ns of 40 ns    10 ns of 40 ns
============================= ================= ===================

2 Registers
===========

2.1 Access
----------

Registers are 16 bits wide and addressed by 12 bits. A write packet sets
the register from its data word. A read packet returns the register in a
read response word on the output stream (Section 9.2 of the Design
Specification). Bits that the table does not name read as zero and ignore
writes. An address that the table does not name reads as zero and ignores
writes. A read returns the register as it stands just before the edge at
which a write in its place would take effect.

2.2 Global registers
--------------------

The global registers are listed below.

======= ========== ====== ========= ======================================================
Address Name       Bits   Reset     Function
======= ========== ====== ========= ======================================================
0x000   CTRL       [0]    0         run enable
0x001   PRE        [4:0]  0         pre-sample window in bins, 0 to 31
0x002   POST       [4:0]  0         post-sample window in bins, 0 to 31
0x003   SHIFT      [3:0]  4         baseline tracker shift, 0 to 15
0x004   STATUS     [1:0]  0         read only: [0] aligned, [1] internal run enable
0x005   PARAMS     [1:0]  TAIL      read only: TAIL_STAGES
0x006   REVISION   [15:0] 0x0200    read only: [15:8] major and [7:0] minor release number
0x008   ZERO0      [9:0]  0         tail stage 0 zero coefficient, 1/1024 units
0x009   POLE0      [9:0]  0         tail stage 0 pole coefficient, 1/1024 units
0x00A   ZERO1      [9:0]  0         tail stage 1 zero coefficient
0x00B   POLE1      [9:0]  0         tail stage 1 pole coefficient
0x00C   ZERO2      [9:0]  0         tail stage 2 zero coefficient
0x00D   POLE2      [9:0]  0         tail stage 2 pole coefficient
0x010   DROPPED    [15:0] 0         bursts dropped, saturating; a write clears it
0x011   TRUNCATED  [15:0] 0         bursts closed truncated, saturating; a write clears it
0x012   FRAMING    [15:0] 0         framing errors, saturating; a write clears it
0x013   BADOP      [15:0] 0         bad opcodes, saturating; a write clears it
======= ========== ====== ========= ======================================================

Coefficient registers of stages beyond TAIL_STAGES read as zero and ignore
writes. PRE, POST, SHIFT and the coefficients act through their active
copies, which load at the edge at which the internal run enable rises
(Section 10.4 of the Design Specification), from the registers as they
stood before it. STATUS[1] reads the internal run enable. It falls at the
edge at which CTRL takes a write that clears CTRL[0], and rises at the
edge at which CTRL takes a write that sets CTRL[0], but not earlier than
32 core_clk edges after its last fall. A core reset leaves no wait, so the
first write that sets CTRL[0] after it raises the internal run enable as
row 4 of the Design Specification, Section 20, gives. A
write to a counter clears it and counts the events of the write's own
cycle: after the write the counter reads the number of those events, one
for a single event and zero for none. The Design Specification, Section
20, gives the edge at which each event reaches its counter. A bad opcode and a write to BADOP are words of the
configuration stream, which are taken one a cycle, so they never meet in
one cycle and BADOP reads zero after a write.

2.3 Per-channel registers
-------------------------

The per-channel registers are listed below, for channel c from 0 to 31.

=========== ========= ===== ====== ==========================================
Address     Name      Bits  Reset  Function
=========== ========= ===== ====== ==========================================
0x100 + c   PED[c]    [9:0] 0      pedestal, subtracted from each sample
0x140 + c   THR[c]    [9:0] 0x3FF  hit threshold above the baseline
0x180 + c   MASK[c]   [0]   0      1 masks the channel's hits
=========== ========= ===== ====== ==========================================

3 Stream Transfers
==================

Every stream moves one word in a cycle in which its valid and ready are
both high, at the rising edge of its clock.

* adc_data, adc_valid and adc_first have no ready. A cycle with adc_valid
  low is a slot without samples. The slot schedule is in Section 3 of the
  Design Specification.
* raw_out_data and raw_out_valid repeat raw_in_data and raw_in_valid of
  exactly two core_clk cycles earlier. raw_out_data is unknown until the
  first raw word has passed, and holds its last word while raw_out_valid is
  low. A core reset clears raw_out_valid at once, and raw_out_data keeps
  the word that it showed.
* out_valid rises only with a word in out_data. While out_valid is high and
  out_ready is low, out_data and out_valid hold. out_ready only enables the
  output registers, so it can change in any cycle.
* config_ready is driven from a register on cfg_clk. A word offered with
  config_valid while config_ready is low is not taken and must be held.
  config_ready falls when the eight-word FIFO, counting words on their way,
  has no room, so no word is lost at full. It depends only on that room,
  on cfg_rst_n and on the link-up flag that a configuration reset clears,
  so it changes only at cfg_clk edges, except when cfg_rst_n is asserted.
  A core reset leaves it as it is. While the FIFO is empty the parser
  waits.

4 Concurrent Requests
=====================

Where two requests meet on one register, memory or stream, the outcome is
listed below. "Free" means that either order is correct, and a test must
accept both.

============================== ========================================================
Requests                       Outcome
============================== ========================================================
register write, datapath read  A per-channel register (PED, THR, MASK) acts from the
                               channel's next slot that reads it after the write, or
                               the one after (free). PRE, POST, SHIFT and the
                               coefficients act through their active copies, which
                               load when the internal run enable rises and hold
                               otherwise.
setting write, run enable      The active copies load at the edge at which the internal
rise                           run enable rises, from the registers as they stood
                               before it. A setting that its register takes at that
                               edge (the edge before the capture of the first enabled
                               slot) is not loaded, and its active copy keeps the old
                               value until the next rise. One taken at an earlier edge
                               is loaded.
counter event, counter write   The write clears the counter and the events of that
                               cycle are counted: the counter then reads their number.
                               For BADOP the case cannot arise (Section 2.2).
write, then read, same         Packets are executed in order, so the read returns the
register                       written value.
read response, burst           Responses enter between bursts, never inside one. Their
                               position among bursts is free. Responses leave in the
                               order of their requests.
closes in one slot             Descriptors are queued in slot order, and within a slot
                               by channel, lowest first.
bank write, bank read          A word is read only after its burst's descriptor is
                               queued, so a read never meets the write of its own word.
                               The region-full test, made at the third sample of a
                               word, sees a freed word one or two cycles after the
                               packer's read (free), so a burst that completes a word
                               in those cycles can be truncated.
u_desc reservation, release    A descriptor read from u_desc frees its entry for opens
                               from the next cycle. Up to nine descriptors that the
                               packer holds in its prefetch and output buffer no longer
                               count against the 256 entries.
open bursts, run enable falls  Each open burst closes, truncated, on its last sample
                               before the first slot that is not enabled. A set of
                               CTRL[0] within 32 cycles of the fall waits for them.
CDC FIFO full                  config_ready is low; the decoder holds its word.
core reset, configuration      Words that the link side takes up to the second or
stream                         third core_clk edge after core_rst_n falls are lost,
                               with the rest of their packets. Every other word is
                               executed in order after the reset (Design
                               Specification, Section 2.2).
CDC FIFO empty                 The parser waits. No register bus cycle is issued.
============================== ========================================================

5 Resets at the Ports
=====================

The behaviour around each reset is listed below. A cycle here is a rising
edge of the named clock, counted from the edge after the reset input rises.
Where a synchronizer settles an edge late, a bound moves by one edge for
each synchronizer on the path, and the bounds below allow for that.

================= ==============================================================
Reset             Ports
================= ==============================================================
core_rst_n low    out_valid and raw_out_valid are low. adc_* and raw_in_* are
                  ignored. config_ready follows the room in the FIFO, so
                  words are accepted and held until the FIFO is full.
core_rst_n rises  The core domain leaves reset at the second core_clk edge
                  (third at most). ADC inputs are taken from the third edge on
                  (fourth at most), and an adc_first with adc_valid there aligns
                  the block. raw_in_* is taken from the same edge. The link
                  side takes its next configuration word at the fifth edge
                  (seventh at most), and a register write takes effect three
                  edges after that.
cfg_rst_n low     config_ready is low. The datapath, the output stream and the
                  register values are not affected. A register write that
                  is on the register bus completes whole; no later word of
                  the link reaches the registers.
cfg_rst_n rises   config_ready rises after the release has cleared the link
                  side, within eight cfg_clk cycles while core_clk runs. The
                  first word then offered must be the first word of a packet.
================= ==============================================================

The downlink decoder must reset its packet state with cfg_rst_n, so that
the first word that it offers after the reset is the first word of a
packet. It must clear that state asynchronously, or hold cfg_rst_n low
across two rising cfg_clk edges. A core reset leaves the receiver's packet
state and config_ready as they are, so the decoder keeps its packet state
and goes on offering words through a core reset.
