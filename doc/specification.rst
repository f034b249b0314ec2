.. ===========================================================================
.. specification.rst : Gubbio-ZSU design specification
.. ===========================================================================

===================================
Gubbio-ZSU Design Specification
===================================

1 Design
========

Gubbio-ZSU is the zero-suppression unit of a 32-channel TPC front-end ASIC
on sky130hd. It receives one 32-pad row segment, digitized at 10 MS/s and
10 bits per sample, as four samples per core_clk cycle, and forwards only
the samples of clusters and their halo. Kept samples leave as bursts of
packed words on a 32-bit valid/ready stream to the link block. Each burst
is one header word followed by its samples, three to a word.

The block is one level, ``gubbio_zsu``, implemented flat at 80 MHz at the
ss 1.60 V 100 C corner. It holds about 37,000 standard cells and seven
SRAM macros of the sky130 SRAM set. The 64-bit raw-mode bus of the link
block passes through it in two register stages.

The data flow is listed below.

========== ==================================================== ===========
Unit       Function                                             Macros
========== ==================================================== ===========
input      capture, alignment, pedestal, tail cancellation      (none)
ring       ring buffer write and read, freshness, read capture  u_ring0, u_ring1
keep       hit compare, pad ages, keep flags, baseline tracker  (none)
assembler  bursts, bank writes, pending descriptors, arbiter    u_bank0 to u_bank3
packer     descriptor queue reads, bank reads, output stream    u_desc
config     stream receiver, CDC FIFO, parser, registers         (none)
raw        two-stage raw bus pipeline                           (none)
========== ==================================================== ===========

The ports and registers are specified in the Gubbio-ZSU Interface
Specification, which is the reference for verification.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

Two clocks are used. They are asynchronous to each other.

========= ============ =========================================================
Clock     Period       Contents
========= ============ =========================================================
core_clk  12.5 ns      datapath, registers, SRAMs, raw bus, core side of the FIFO
cfg_clk   25 ns        configuration stream receiver, write side of the FIFO
========= ============ =========================================================

2.2 Resets
----------

core_rst_n and cfg_rst_n are active low. Each is asserted asynchronously
and released through a reset synchronizer (``zsu_reset_sync``) clocked by
its own domain. The effect of each reset alone is listed below.

=============== ============================================================
Reset asserted  Effect
=============== ============================================================
core_rst_n      Every datapath state and every register is cleared to its
                reset value. out_valid and raw_out_valid are low, adc_valid
                and raw_in_valid are ignored. The configuration port keeps
                accepting words while the FIFO has room.
cfg_rst_n       The configuration link and the receiver's packet tracker
                are reset, and config_ready is low.
                The datapath and the register values are not touched.
=============== ============================================================

The configuration link has three parts, each with its own reset rule.

====================== ============================== ======================
Part                   Flip-flops                     Cleared by
====================== ============================== ======================
cfg_clk side           port registers, config_ready,  cfg_rst_n, at once
                       packet tracker, FIFO write
                       pointer, read pointer and
                       link-up synchronizers
link side, core_clk    FIFO read pointer              link clear
                       parser, two register bus       link clear, core hold
                       stages
                       response wait                  core hold
                       write pointer, link clear,     none
                       core hold and response
                       synchronizers
core side, core_clk    response register, link        core_rst_n, at once
                       output enable, registers,
                       datapath
====================== ============================== ======================

The cfg_clk side takes cfg_rst_n alone, through ``u_cfg_reset``. A core
reset never reaches it, so config_ready changes only at cfg_clk edges,
except when cfg_rst_n is asserted. config_ready follows the room in the
FIFO and the link-up flag, which only a configuration reset clears. The
decoder and the packet tracker therefore always agree on which words were
taken.

The link side has no asynchronous reset. cfg_rst_n enters a
``zsu_reset_sync`` on core_clk (``u_core_link_reset``), whose output passes
a two-flop synchronizer without reset into the link clear. core_rst_n acts
through the core domain's ``zsu_reset_sync``, whose output passes a second
such synchronizer into the core hold. While either is asserted, the parser
and its bus stages are cleared at the clock edge and no word is taken from
the FIFO. The link clear also returns the FIFO read pointer to zero, and
the core hold leaves it as it is, so the words in the FIFO survive a core
reset. Since both requests leave flip-flops, the read pointer, the parser
and the read enable never change between clock edges.

The link side drives the registers and the response register only through
the link output enable. The core reset clears the enable at once, so no
bus cycle of the link side reaches the core side while it is in reset. The
enable is set again in the cycle after the core hold ends, once the core
hold has been seen with the core side out of reset, so the link side has
been cleared before any of its bus cycles can act again.

The response register, which holds a read response for the packer, is on
the core side and takes only the core reset, so a configuration reset
never withdraws a word that the packer has been offered. The link side
learns that the packer has taken a response through a third two-flop
synchronizer, and issues no read until then. The response wait is cleared
by the core hold but not by the link clear, so a read that follows a
configuration reset still waits for a response that the packer has not
yet taken.

After a configuration reset the write side is cleared up to three
core_clk cycles before the link clear reaches the link side, and in that
window the link side can read words that are no longer valid. Every
parser action (register write, register read, bad opcode count) passes the
two bus stages before it reaches the registers, so the link clear always
cancels it first. A word that the link side took up to the first core_clk
edge after cfg_rst_n falls may still execute, whole. The register write
already on the bus when the reset arrives completes whole, and no register
is written partly.

The link-up flag, which the cfg_clk side synchronizes before it raises
config_ready, is cleared at once by ``u_core_link_reset``, together with a
flag that records the link clear. It is set again only after a link clear
has been recorded and released, so config_ready rises only after the link
side has been cleared. These two flags and the stages of
``u_core_link_reset`` are the only core_clk flip-flops that the
configuration reset clears asynchronously.

The configuration words around a core reset are handled as follows. A
cycle is a rising core_clk edge, counted from the first edge after
core_rst_n falls.

* The link side takes words from the FIFO up to the second edge, or the
  third if the synchronizer settles late. A word taken up to then is lost
  with the core reset: a register write reaches registers that the reset
  clears, or is blocked by the link output enable, and a read response that
  has not entered the output stream is dropped. The rest of a packet begun
  by such a word is discarded as unmarked words (Section 10.2). A response
  counts as sent once out_valid and out_ready were both high at an edge.
* The core domain leaves reset at the second edge after core_rst_n rises,
  or the third if its synchronizer settles late (Interface Specification,
  Section 5). The link side takes its next word at the fifth edge, or the
  seventh at most, and a register write takes effect three edges after
  that.
* Every other word, those in the FIFO when the link side stops and those
  accepted at the port during and after the reset, is executed in order.
  During a long core reset the FIFO fills and config_ready falls, so the
  decoder holds its words.
* If core_clk is stopped when core_rst_n falls, the edges are counted from
  its first edge, so up to three words taken when it resumes are lost.

The receiver's packet tracker mirrors the packet state of the downlink
decoder, which is reset with cfg_rst_n. The decoder must clear its packet
state asynchronously, or keep cfg_rst_n low across two rising cfg_clk
edges, so that both agree after a pulse shorter than a cfg_clk period.

After a configuration reset config_ready rises within eight cfg_clk cycles
only while core_clk runs, since the link side must be cleared first. In
test mode the reset synchronizers are bypassed. cfg_rst_n must then stay
low across a rising core_clk edge, so that the link clear sees it. A
core_rst_n pulse with no rising core_clk edge inside it resets the core
side but not the link side, and the link output enable does not wait for
the core hold in test mode, so a bus cycle in flight may still act after
such a pulse.

2.3 Modes
---------

Three modes are timed, with the clock periods and control settings below.
test_mode is static in every mode and is held by case analysis. It may
change only while core_rst_n is asserted, since the link output enable
behaves differently in test mode (Section 2.2). scan_en is
held in func and shift, and is timed in capture, where it may change in
any cycle. Capture therefore times the functional paths, the shift paths
and scan_en itself at every scan flip-flop, clock gate and SRAM chip
select, for setup and hold. scan_en reaches both domains as one tester
signal, so its 10 ns budget counts from the mean core_clk arrival for
the flip-flops of both domains.

======= ========= ======== ======= =========
Mode    core_clk  cfg_clk  scan_en test_mode
======= ========= ======== ======= =========
func    12.5 ns   25 ns    0       0
capture 40 ns     40 ns    timed   1
shift   40 ns     40 ns    1       1
======= ========= ======== ======= =========


2.4 Clock gating
----------------

A register group that loads a new value in few cycles is clocked through
its own clock gate, whose enable is the group's load condition. Such a
register holds its value in every other cycle, as a register with that
load enable would. The gated groups are listed below. Each gate is a
zsu_clock_gate with scan_en on its test pin, so that every flip-flop is
clocked in shift mode. Every enable is decoded from registers of the same
domain, so it is settled well ahead of the gate's clock edge at the slow
corner. A gate whose registers have an asynchronous reset is also open
while that reset is asserted. The registers then see clock edges during
reset, which a two-state simulator needs to apply a reset that was
asserted from time zero, and the gate costs no power for it.

The packer's read pointers are the one group whose gate is wider than its
load condition. Each channel's gate opens while a burst of that channel
is active (burst_active and the match of burst_channel, both registers),
and the issue of a data word selects load or hold at the pointers' data
inputs, so each pointer still loads exactly when a word of its channel is
issued. The output FIFO's credit, which is computed in the cycle of use,
then reaches no gate enable (Section 21.4).

========================================= ===== ===== ============================================
Group                                     Gates Flops Load condition
========================================= ===== ===== ============================================
Tail-stage state, per group               16    1,920 a valid slot of the group, or a clear
Baseline tracker, per group               8     736   an update in the group's slot
Assembler group state, per group          8     1,760 a valid assembler step of the group
Pedestal, per channel                     32    320   register write to the channel's pedestal
Threshold, per channel                    32    320   register write to the channel's threshold
Masks                                     1     32    register write to any mask
Pad ages                                  1     192   last slot of a bin
Descriptor lane entries, per entry        64    1,792 push into the lane at that entry
Close-order entries, per entry            64    256   push at that entry
Descriptor write register                 1     40    descriptor pop
Pending counts, per group of 4 channels   8     64    close or descriptor write of the group
Packer read pointers, per channel         32    224   burst of the channel (see below)
Descriptor queue, per entry               4     120   descriptor fetched into the entry
Output FIFO, per entry                    8     256   word written into the entry
SRAM read captures, per bank              4     128   read data of the bank arriving
Descriptor read capture                   1     32    descriptor read data arriving
========================================= ===== ===== ============================================

The 284 gates clock 8,192 of the 13,762 flip-flops. The rest load in most
cycles (the tail-cancellation, keep and assembler pipelines) or shift in
every cycle (the slot valid and tag lines), and are clocked directly.
3 Time Multiplex
================

3.1 Slots
---------

Every core_clk cycle is one slot. A time bin lasts eight slots, and slot
group g (0 to 7) of a bin carries channels 4g to 4g+3 in lanes 0 to 3.
Lane j of adc_data (bits 10j+9 to 10j) carries channel 4g+j. The channel
of a lane is therefore c = 4g + j, its lane is c mod 4 and its group is
c div 4.

Per-channel state is held in arrays of eight entries per lane. Each entry
is written only in its own group's slot, through a clock gate for that
group, so every channel's state is read and written once per bin. A
recursive filter has eight cycles to close its loop.

3.2 Alignment
-------------

An aligned flag is cleared by core reset and by a framing error.

* While the flag is clear, slots carry no samples. The first adc_first
  with adc_valid sets the flag, and that slot is group 0 of bin 0 and
  carries its samples.
* While the flag is set, the group advances by one every cycle, modulo
  8, and the bin number advances at every group 0. The bin number is 17
  bits and wraps.
* adc_first with adc_valid in a slot whose group is not 0, while aligned,
  is a framing error. The flag is cleared, the error counter counts it,
  and that slot carries no sample.
* After a framing error an adc_first is accepted for alignment only from
  the ninth cycle after the error on, so samples still in the filter
  pipeline are written before a new stream reuses their state.
* adc_first with adc_valid in group 0 while aligned changes nothing.

While the flag is clear the group and bin counters run on freely, so
ring slots keep being written, with their valid bits clear.

3.3 Slot flags
--------------

Every slot carries two flags from the ADC capture on, and each lane a
valid bit. The active settings of Section 10.4 are read at the stage that
needs them.

============ ============================================================
Flag         Meaning
============ ============================================================
enabled      aligned, and run enable set, in the capture cycle
valid[j]     enabled and adc_valid, for lane j
============ ============================================================

A run period begins with the first enabled slot after a slot that was
not enabled (after reset, alignment or the rise of run enable). It ends
with the first slot that is not enabled. A gap in adc_valid alone does not
end a run period.

4 Input Stage
=============

4.1 Pedestal
------------

The sample x (10 bits unsigned) has the channel pedestal p (10 bits
unsigned) subtracted. The difference u0 = x - p is taken as an 11-bit
signed number and sign-extended to 15 bits.

4.2 Tail cancellation
---------------------

TAIL_STAGES first-order pole-zero stages follow in series (parameter,
planned 2, allowed 1 to 3). Stage k has a zero coefficient z_k and a pole
coefficient a_k, each 10 bits unsigned in units of 1/1024. Each stage keeps
two 15-bit signed values per channel, its previous input u' and previous
output y'. For input u (15 bits signed), the output is::

    acc = a_k * y' - z_k * u' + 512          (27 bits signed)
    y   = sat15( u + (acc >>> 10) )          (arithmetic shift, floor)

where sat15 clamps to -16384 to 16383. After a valid sample the stage sets
u' = u and y' = y for that channel. A slot whose lane is not valid leaves
the state unchanged. While run enable is low every stage state is held
at zero, so each run period starts its filters from rest. The reset value
of every coefficient is 0, which makes a stage pass its input unchanged.

The output of the last stage is the filtered sample s (15 bits signed).
The two multiplies of a stage and their sum take three cycles. The
recursion closes within the eight cycles of the bin.

4.3 Cycle budget
----------------

At the slow corner a full adder takes about 1.2 ns, so no carry-propagate
adder may stand in front of a multiply in the same cycle. The stage keeps
the products in carry-save form and propagates carries once, as listed
below. A group's state is read in cycle 0 and written at the end of
cycle 4, inside the eight-cycle recursion.

===== ================================================================
Cycle Work
===== ================================================================
0     select u' and y' of the group
1     a*y' and z*u' as sum and carry vectors (3:2 compressors)
2     a*y' - z*u' + 1024*u + 512 in carry-save form, and the carry out
      of bits 9 to 0
3     one carry-propagate add of bits 27 to 10
4     saturate, write u' and y', output the sample
===== ================================================================

5 Ring Buffer
=============

5.1 Contents
------------

Two 512 by 32 macros hold 64 bins of all channels. The slot of bin t and
group g is at address {t[5:0], g[2:0]}. Each lane takes a 16-bit half word,
the filtered sample s in bits 14 to 0 and the lane's valid bit in bit 15.

========= ============== ==============
Instance  Bits 15 to 0   Bits 31 to 16
========= ============== ==============
u_ring0   lane 0         lane 1
u_ring1   lane 2         lane 3
========= ============== ==============

Every slot is written, port 0, whether valid or not, so a slot that was not
written during the run period reads as invalid or stale, and the freshness
rule below removes the stale ones.

5.2 Ring delay
--------------

The ring is read, port 1, in the same slot as it is written, at the same
group, D bins back::

    D = PRE + 2            (2 to 33 bins)

Section 6.3 derives the value. Read data is valid after the falling edge of
core_clk and is captured by registers at the macro pins, with no logic in
between, and used in the next cycle.

5.3 Freshness
-------------

A read of bin t is fresh when bin t lies at or after the first bin of the
current run period. A read that is not fresh is treated as invalid. The
ring unit counts bins since the start of the run period, saturating at 63,
and a read is fresh when that count is at least D.

6 Keep Decision
===============

6.1 Hits
--------

In the slot of sample s of channel c and bin T, the hit compare is::

    hit = valid and not mask[c] and ( s - B[c] > thr[c] )

with B[c] the integer part of the channel baseline (Section 7), as it stands
before the tracker step of the same slot, and thr[c] the 10-bit unsigned
threshold. The difference is formed in 16 bits signed.

6.2 Pad ages
------------

Each pad p has a 6-bit age counter, the number of completed bins since
its last hit, saturating at 63 and set to 63 by reset. The hits of a bin are
collected per pad, and the counters advance together at the end of the
bin, after the slot of group 7::

    age[p] = 0                   if pad p had a hit in the bin
    age[p] = min(age[p] + 1, 63) otherwise

The counters advance after every slot of group 7, aligned or not, and a
bin that an alignment cuts short is not counted. In any slot of bin T the
counters therefore describe bins up to T-1.

6.3 Keep flags and the ring delay
---------------------------------

Sample t of channel c is kept if pad c-1, c or c+1 has a hit in bins
t-POST to t+PRE (pads 0 and 31 have one neighbour). PRE and POST range from
0 to 31.

With the last hit h of each pad known through bin T-1, the flag of sample
t can be formed from the ages only while no bin after t+PRE is counted,
since a later hit hides an earlier one. The keep flag of the channel's next
sample t+1 is formed in the same slot as sample t, so that a burst closes on
its last kept sample and not one slot later. Sample t+1 needs bins up to
t+1+PRE, which are complete in bin T when T-1 = t+1+PRE. The read of sample t
is therefore made in bin T = t + PRE + 2, that is D = PRE + 2.

In that slot, for channel c::

    next_keep(c) = OR over p in {c-1, c, c+1} of ( age[p] <= PRE + POST )

because age[p] = (T-1) - h. next_keep is stored per channel, and the keep
flag of the sample that is read is the stored value from the channel's
previous slot::

    usable(c, t)   = read valid and fresh and enabled
    keep(c, t)     = stored next_keep(c), formed in bin T-1
    keep_eff(c, t) = keep(c, t) and usable(c, t)
    stored next_keep(c) = next_keep(c)

where "enabled" is the flag of the current slot. Reset clears the stored
flags. An invalid or stale sample is never kept.

6.4 Next read
-------------

A burst must close in the slot of its last sample, also when the sample
after it cannot be kept because it is invalid, stale or not enabled. In the
slot of sample t the unit therefore also forms next_usable(c), which is
usable(c, t+1) known one bin early::

    next_usable(c) = valid(t+1) and ( count + 1 >= D ) and ahead_enabled

valid(t+1) is the valid flag of the slot of bin t+1 and group g, which was
written D-1 bins earlier. The ring unit keeps the valid flag of every
written slot in a shift register of 256 flags (32 bins of eight slots)
beside the ring, because the ring's read port is busy every cycle. count is
the freshness count of Section 5.3 in the current slot. ahead_enabled is 1
when the current slot and each of the eight slots that follow it, up to
and including the slot of the next read, are enabled. The current slot is
included so that a slot before the start of a run period never predicts
from the count and flags of the previous one. The input unit knows these
flags ahead of the ring, because they ride the filter pipeline. If all
eight are enabled, the run period continues, the count rises by exactly
one, and the next read is fresh exactly when count + 1 >= D. If any of them
is not enabled, either the next read is not enabled or a new run period has
started, and the next read is not usable.

7 Baseline Tracker
==================

The tracker works at the ring read. Each channel has a baseline register
bl[c] of 23 bits signed, 15 integer and 8 fraction bits. Core reset and
every rise of the internal run enable (Section 10.4) set it to 0, so each
run period starts its baselines from rest. Its integer part is
B[c] = bl[c] >>> 8.

For the sample s read from the ring, in the same slot as its keep flag::

    out = clip( s - B[c], 0, 1023 )                         (10 bits)
    if read valid and fresh and enabled and not keep_eff:
        bl[c] = bl[c] + ( ((s <<< 8) - bl[c]) >>> SHIFT )

SHIFT is the baseline shift, 0 to 15. The baseline is therefore frozen
exactly while the sample's own halo is open. The hit compare of Section 6.1
reads the same register, as it stands before this step, so hits in bin T
are judged against the baseline of bins up to T-D-1.

The tracker follows only samples that are not kept. If the baseline lies
below the samples by more than the threshold, for example after it has
followed an undershoot from a zero coefficient larger than the pole, or
after a lower pedestal has been written, the samples keep their own halo
open and hold the baseline where it is. The channel then stays kept until
CTRL[0] is cleared and set again: the fall of the internal run enable
resets the filters, and its rise sets every baseline to 0. Coefficient
sets must therefore not undershoot by more than the threshold.

8 Burst Assembler
=================

8.1 Bursts
----------

A channel's kept samples form bursts. Each channel has one open burst at
most, with its start bin (17 bits), length (up to 96) and truncated flag.
In the slot of sample t of channel c, with keep_eff, next_keep,
next_usable and the tracker output out, the channel does the following.

1. If the channel is blocked and keep_eff is 0, the block is cleared.
2. If keep_eff is 1 and no burst is open and the channel is not blocked,
   a burst opens at bin t if the channel has fewer than two pending
   descriptors, a descriptor entry can be reserved and the channel's
   bank region has a free word. Otherwise the burst is dropped, the
   dropped counter counts it and the channel is blocked.
3. If keep_eff is 1 and a burst is open (including one opened in step 2),
   out is appended.
4. After an append, the burst closes in the first case that applies:

   a. its length has reached 96, with the truncated flag clear
   b. next_keep is 0, with the truncated flag clear
   c. next_usable is 0, with the truncated flag set
   d. out is the third sample of its word and the region holds 64
      unread words, counting that word, with the truncated flag set, and
      the channel is blocked

An open burst therefore always finds its next sample kept, and a sample
that starts a new word always finds a free word. Case (c) closes a burst
whose next sample is invalid or stale or comes after run enable has
fallen. Case (d) tests the region one bin before the word is needed, so
a word that the packer frees in that bin is not counted.

A blocked channel stays closed until keep_eff falls, so a cluster is never
delivered without its start. A cluster longer than 96 samples continues in
a new burst from its 97th sample. A closing burst writes its partial last
word. Every burst has at least one sample, and ceil(L/3) data words. The
truncated counter counts every burst that closes with the flag set.

8.2 Words and regions
---------------------

Samples are packed three to a word, the first in time in bits 29 to 20,
the second in 19 to 10 and the third in 9 to 0, with bits 31 and 30 zero.
Unused samples of a partial word are zero.

Bank j (u_bank0 to u_bank3) holds the channels with c mod 4 = j, so each
lane writes its own bank, at most one word per cycle. The bank is divided
into eight regions of 64 words, region c div 4 at addresses
{g[2:0], pointer[5:0]}. A region is a circular buffer with a write
pointer, owned by the assembler, and a read pointer, owned by the packer.
It is full when it holds 64 unread words.

8.3 Descriptors
---------------

A closed burst becomes a pending descriptor. Each channel holds up to two,
and may open a new burst while one is pending. The descriptor is the
header word of Section 9.2.

A descriptor entry is reserved when a burst opens and released when the
packer reads the descriptor from u_desc. Open bursts, pending descriptors
and queued descriptors are counted together against the 256 entries of
u_desc.

The arbiter writes one pending descriptor per cycle into u_desc, oldest
first, and of descriptors that closed in the same cycle the lowest channel
first. The queue order is therefore the close order, ordered by the slot
in which the burst closed and then by channel. A burst closes in the slot
of its last sample. Thirty-two channels that close
in one bin drain in four bins. Without contention a descriptor is in u_desc
within eight cycles after its burst's last sample leaves the ring buffer.
A burst's last word is written before its descriptor.

9 Packer and Output Stream
==========================

9.1 Operation
-------------

The packer reads descriptors from u_desc in queue order, prefetched ahead
of the running burst. For each it sends the header word, then the burst's
ceil(L/3) data words, read from bank c mod 4 at the channel's read pointer,
which frees the region as it advances. It reads a descriptor, which
releases its entry, while fewer than four that it has read wait to start,
reads in flight included, and it issues a header or a data word only with
a place free for it in the 8-word output FIFO. While out_ready is low the
port register and the FIFO hold nine words, so with bursts of one data
word the packer holds five started bursts and four waiting descriptors,
and 265 bursts are taken from an empty queue before one is dropped. A configuration read response is
inserted between bursts, never inside one. Responses leave in the order of
their requests, and their position against bursts is free.

The output stream carries one word per cycle while words are queued and
out_ready is high. A word is transferred in a cycle with out_valid and
out_ready both high. While out_valid is high and out_ready is low, out_data
holds.

9.2 Word formats
----------------

The output word is tagged in bits 31 and 30.

====== ============== ==============================================================
Tag    Word           Fields
====== ============== ==============================================================
10     header         [29:25] channel, [24:18] length in samples, [17] truncated,
                      [16:0] start bin modulo 2^17
00     data           [29:20], [19:10], [9:0] three samples in time order
11     read response  [29:28] zero, [27:16] register address, [15:0] data
====== ============== ==============================================================

9.3 Throughput
--------------

A burst of L samples takes ceil(L/3) + 1 words, and the input delivers 32
samples per bin over eight cycles, four per cycle. The highest occupancy
(kept over input samples) that the stream sustains with bursts of length L
is::

    L / ( 4 * (ceil(L/3) + 1) )

This gives 72.7% at 96 samples, 71.6% at 63 and 68.2% at 30. The 70% target
therefore holds for bursts of 63 samples or more.

10 Configuration
================

10.1 Packets
------------

Packets arrive as 16-bit words on the config stream, one per cfg_clk cycle
with config_valid and config_ready high. The first word of a packet holds an
opcode in bits 15 and 14 and a 12-bit register address in bits 11 to 0.
Bits 13 and 12 are ignored.

====== ======= =========================================================
Opcode Packet  Action
====== ======= =========================================================
01     write   one data word follows; the register takes it
10     read    no data word; a read response enters the output stream
00, 11 (none)  bad opcode: the word is discarded and counted
====== ======= =========================================================

10.2 Receiver and FIFO
----------------------

The cfg_clk receiver tracks packet boundaries and marks each first word
with a 17th bit. Words cross to core_clk through an eight-word FIFO with
Gray pointers and two-flop synchronizers in each direction. config_ready
is high while the FIFO, counting the captured word and one more accepted
at the next edge, has room. After either reset the parser discards words
until a marked one, so a packet cut by a reset is dropped whole. A marked
word that arrives while the parser waits for a data word ends the
incomplete write, which is dropped, and starts a new packet.

The parser's register write, register read and bad opcode event pass two
register bus stages before they reach the registers and the counter. The
stages add two cycles to every configuration access and let the link clear
of Section 2.2 cancel any word read while the link was being reset.

With the FIFO otherwise empty and the parser idle, a register write takes
effect at the sixth core_clk edge after the cfg_clk edge that writes its
data word into the FIFO, which is the cfg_clk edge after the port accepts
the word. The first core_clk edge after that cfg_clk edge counts as the
first, and a synchronizer that settles late adds one edge.

One read is in flight at a time. The parser takes no word after a read
header until the response register has been loaded and the packer's take
of the response has crossed the synchronizer back to the link side, six
cycles or more after the read reaches the registers.

10.3 Registers
--------------

Registers live in core_clk. The global registers are in the config unit.
The per-channel pedestal registers are in the input unit, and the
threshold and mask registers in the keep unit, on the same register bus.
The register map is given in the Interface Specification.

10.4 Active settings
--------------------

PRE, POST, SHIFT and the tail coefficients have active copies that the
datapath reads. The datapath follows an internal run enable, which STATUS[1]
shows, and not CTRL[0] directly.

* The internal run enable falls at the edge at which CTRL takes a write
  that clears CTRL[0].
* It rises at the edge at which CTRL takes a write that sets CTRL[0], but
  not earlier than 32 edges after its last fall. A CTRL[0] still set at
  the 32nd edge raises it there. A core reset leaves no wait, so the first
  write that sets CTRL[0] after it raises the internal run enable as row 4
  of Section 20 gives.
* The active copies load at the edge at which the internal run enable
  rises, from the registers as they stood before it, and hold at all other
  edges. A setting that its register takes at that edge (the edge before
  the capture of the first enabled slot) is therefore not loaded, and one
  taken at an earlier edge is.
* The same edge sets every baseline register bl[c] to 0 (Section 7). It
  comes after the drain, so the slots captured before the fall have been
  judged against their own baselines.

The ADC capture follows the internal run enable without delay of its own,
so the first slot that a rise or a fall reaches is the ADC word presented
in the first cycle in which STATUS[1] reads the new value, and the capture
takes it at the core_clk edge that ends that cycle.

A write of a setting therefore takes effect at the next rise. The 32 cycles
cover the path from the ADC capture to the last use of a setting in the
keep unit, 7 + 5 x TAIL_STAGES cycles (22 at three stages), so every slot that entered
before the fall has closed its bursts and left the keep unit before any
setting changes. A short clear of CTRL[0] thus never changes the ring delay
under an open burst. When run enable falls, slots stop being enabled, and
each open burst closes on its last sample before the first slot that is not
enabled (Section 8.1, case c). The per-channel registers act at the
channel's next slot that reads them. A slot reads PED at the second
core_clk edge after its capture, and THR and MASK at edge 3 + 5 x
TAIL_STAGES (13 at two stages).

11 Raw Bus
==========

raw_in_data and raw_in_valid pass two register stages, one at the south
edge and one at the north edge, and leave exactly two cycles later on
raw_out_data and raw_out_valid. The valid stages are cleared by core reset.

12 Crossings
============

The crossings are listed below.

============================ ============ ==================================
Signal                       Scheme       Bound
============================ ============ ==================================
FIFO write pointer (Gray)    synchronizer set_max_delay 12.5 ns
FIFO read pointer (Gray)     synchronizer set_max_delay 10 ns
FIFO words                   qualified    synchronized write pointer,
                                          set_max_delay 12.5 ns
core link-up flag            synchronizer into cfg_clk
cfg_rst_n                    reset        u_cfg_reset on cfg_clk,
                                          u_core_link_reset on core_clk
core_rst_n                   reset        u_core_reset on core_clk
link clear                   synchronizer zsu_sync_free after u_core_link_reset
core hold                    synchronizer zsu_sync_free after u_core_reset
response taken               synchronizer zsu_sync_free, core side to link side
============================ ============ ==================================

Hold across the configuration FIFO crossing is waived in functional mode,
where the two clocks are unrelated. In capture and shift both clocks come
from one tester edge, and hold is timed across the crossing both ways.
Into core_clk, whose tree is the deeper, the layout meets it with delay
cells on the write pointer bits and on the FIFO word paths into the
parser's decode registers.

13 Test
=======

Every flip-flop is a scan flip-flop, in sixteen chains. Chain 15 holds the
cfg_clk domain and chains 0 to 14 hold core_clk, balanced within 5% and
stitched by placement along a Hilbert curve. Each run of 128 flip-flops of
a core chain is taken clock gate by clock gate, because a shift link
between the branches of two gates needs a hold cell far more often than
one inside a gate. No chain ends on a synchronizer's first stage. Shift
runs at 25 MHz. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the
wrapper ``zsu_clock_gate``, with scan_en on SCE. test_mode bypasses every
reset synchronizer, and scan_en holds every SRAM chip select inactive. The
scan ports stand in the RTL, with scan_out tied low until stitching.

14 Floorplan
============

14.1 Outline
------------

The block is a rectangle 1.2 tall to 1 wide. Its size follows from the
starting utilization of 46%, taken as the standard-cell area of the
synthesized netlist with every flip-flop at the size of its scan twin,
without taps or fill, over the core area less the macros. The derivation
for TAIL_STAGES = 2 is listed below.

================================================ ======================
Quantity                                         Value
================================================ ======================
Standard cells with scan                         562,611 um²
Six 512 x 32 macros of 683.10 x 416.54 um        1,707,231 um²
One 256 x 32 macro of 479.78 x 397.50 um         190,713 um²
Core area, 562,611 / 0.46 + 1,897,943            3,121,010 um²
Core width, (area / 1.2)^0.5 on the 0.46 um site 1,612.76 um
Core height, 1.2 x width on the 2.72 um row      1,936.64 um
Starting utilization                             45.9%
Die, with 10 um on every side                    1,632.76 x 1,956.64 um
================================================ ======================

The macro columns alone need a core of 1,556.2 by 1,847.1 um. The width
is two side channels of 30 um, two 683.10 um macros and a center channel
of at least 130 um. The height is the east column, three 416.54 um macros
and u_desc with five pin gaps of at least 40 um. The utilization outline
is larger on both axes, so it sets the size, and the extra width of
56.6 um goes almost whole to the center channel.

The core's lower left corner is snapped to the row grid at (10.12, 10.88),
so the core as built measures 1,612.30 by 1,933.92 um, with 1,220,116 um²
outside the macros. The floorplan check takes the synthesized cell area
with scan from the synthesis report and measures a starting utilization of
46.9% on it for the RTL after the second design review, whose changes add
about 9,600 um² of cells. At the sizes that repair gives the cells the
figure is 47.7%.

The outline stays frozen after the RTL freeze. The netlist of release 1.1,
whose clock gates take the place of about 3,800 enable multiplexers,
measures 44.5% on it, under the 46% that sized the outline. The floorplan
check therefore holds the figure to at most 47%, where the outline would
no longer hold the netlist at the planned density, and reports it.

14.2 Macro columns
------------------

The macros stand in two columns against the west and east core edges.
The west column is mirrored (MY), so that the side pins of port 0 face the
center channel, and the east column is in R0. Every macro top edge sits
0.8 um above a multiple of 6.9 um. The placement is listed below, with the
lower left corner measured from the die origin.

======== ====== =========== ================== =============
Instance Column Orientation Lower left (um)    Top edge (um)
======== ====== =========== ================== =============
u_ring0  west   MY          40.48, 529.56      946.10
u_bank0  west   MY          40.48, 998.76      1,415.30
u_bank1  west   MY          40.48, 1,474.86    1,891.40
u_ring1  east   R0          908.96, 81.06      497.60
u_bank2  east   R0          908.96, 550.26     966.80
u_bank3  east   R0          908.96, 1,019.46   1,436.00
u_desc   east   R0          1,112.28, 1,493.90 1,891.40
======== ====== =========== ================== =============

Both columns share one pin gap of 55 um, so that the bands of the center
channel line up. The snap of each top edge to the 6.9 um grid gives gaps
of 52.7 to 59.6 um, and a top strip of 53.4 um above both columns. Below
u_ring1 the east column leaves a strip of 70.2 um, and below u_ring0 the
west column leaves 518.7 um for the input stage. The channels are listed
below.

========= =========================== ==========================================
Channel   Width                       Contents
========= =========================== ==========================================
center    185.38 um, 175.4 um of rows read capture, keep, assembler, bank and
                                      descriptor writes, read data
west side 30.36 um                    raw_in_data[31:0] and its two stages
east side 30.36 um                    raw_in_data[63:32], raw_in_valid and their
                                      stages
========= =========================== ==========================================

Each macro has a 5 um halo without rows. The side channels are soft
placement blockages except for pockets that reach 15 um beyond each macro
pin facing them, where the address and mask drivers stand. Beside the
macros the side channels have no rows but in the inner 15 um of each
pocket, so that no rails or supply vias take their vertical tracks. Logic is also
kept out of 45 um at the mouths of the gaps between u_bank0 and u_bank1
and between u_ring1 and u_bank2, where the macros' data pins turn into the
center channel.

14.3 Pins
---------

Pins are placed in ordered groups by edge, on met2 at the north and south
edges and on met3 at the west edge, at least four tracks apart. The supplies VDD and VSS are block pins
on the met5 straps (Section 15). The groups are listed below, with each
span measured along its edge from the die's lower left corner.

===================================== ===== ===== ==================
Ports                                 Count Edge  Span (um)
===================================== ===== ===== ==================
raw_in_data[31:0]                     32    south 0 to 80.5
adc_data[39:0], adc_valid, adc_first  42    south 100.5 to 703.6
core_clk, core_rst_n                  2     south 796.3 to 836.3
raw_in_data[63:32], raw_in_valid      33    south 1,552.1 to 1,632.8
raw_out_data[31:0]                    32    north 0 to 80.5
out_data[31:0], out_valid, out_ready  34    north 756.3 to 1,532.1
raw_out_data[63:32], raw_out_valid    33    north 1,552.1 to 1,632.8
test_mode, scan_en, scan_in, scan_out 34    west  30.9 to 509.6
cfg_clk, cfg_rst_n, config_*          20    west  1,395.3 to 1,494.9
===================================== ===== ===== ==================

The ADC group lies under the input stage, the clock and core reset at the
foot of the center channel, the output stream beside the packer and the
configuration pins at the gap between u_bank0 and u_bank1. The raw bus is
split 32 and 33 bits across the two side channels.

14.4 Regions
------------

Logic is assigned to four regions so that none is planned above 65%
density before taps, clock tree and repair. The regions guide placement
and do not bind it. In the table below the planned density is the
assigned units' cell area with scan over the rows in the region, with each
combinational cell given to the unit that it connects to, so it is an
estimate. The placed density counts every cell whose origin lies in the
region after detailed placement, as the floorplan check measures it.

=========== ========================= ========== =========== ======= ======
Region      Units                     Rows (um²) Cells (um²) Planned Placed
=========== ========================= ========== =========== ======= ======
input_stage input                     412,495    204,400     49.5%   55.2%
channel     ring, keep, assembler     322,628    277,600     86.1%   54.6%
packer      packer, parser, registers 171,170    68,500      40.0%   55.1%
config_gaps receiver, CDC FIFO        33,327     7,500       22.4%   48.8%
=========== ========================= ========== =========== ======= ======

The input_stage region runs from the core's west edge to the middle of the
center channel, under u_ring0. The channel region is the center channel
from the foot of u_ring1 to the top of the west column. The packer region
lies west of u_desc, from its lower edge to the core top, and the
config_gaps region is the gap between u_bank0 and u_bank1. The raw bus
stages (4,600 um²) stand in the side channels and belong to no region.

The units assigned to the channel need 86% of its rows, above the 65%
rule. Because the regions do not bind placement, the first placement
spread them out. Of the assembler's flip-flops 37% lie in the channel, 36%
in the macro gaps and 26% in the packer region, and 65% of the packer's
flip-flops lie in the channel. The placed densities therefore stay near
the placement density everywhere and do not show the assignment.

14.5 Track budget
-----------------

The center channel has 175.4 um of rows, which give 381 vertical tracks on
met2 at 0.46 um and 169 on met4 at 0.92 um, after three met4 tracks for
each of its seven power straps. Of these 550 tracks the router keeps 21.9%
of met2 and 26.1% of met4 in reserve, which leaves about 420.

The through traffic at mid height was planned at about 245 wires: raw bus
65, bank writes 47, descriptor writes 42, read data 32, addresses 12, side
pins 16 and read responses 29. With the raw bus in the side channels it
falls to about 180. The channel is divided into bands by the macros beside
it. The table below gives, for each band, the vertical nets that the first
global route carries across a horizontal cut of the channel, through
traffic and the channel's own logic together, at the median and at the
worst cut of the band.

==================== ============== ========== ========= ======
Band                 Height (um)    Median cut Worst cut Tracks
==================== ============== ========== ========= ======
foot, beside u_ring1 81 to 530      156        217       550
u_ring0 and u_bank2  530 to 999     263        305       550
u_bank0 and u_bank3  999 to 1,475   266        364       550
u_bank1 and u_desc   1,475 to 1,891 209        261       550
==================== ============== ========== ========= ======

The worst cut uses 66% of the tracks. Of the global route's 187 overflow
tracks only 8 are on the vertical layers, and 162 lie in the gaps between
macros, 138 of them in the east column, on met1 and met3.

14.6 Review findings
--------------------

Two findings of the design review bear on the floorplan. Their state at
the first placement is listed below.

==== ================================= ==============================================
ID   Floorplan                         First placement
==== ================================= ==============================================
DR-8 Four regions, each planned at 65% Placed densities of 48.8 to 55.2%. By
     or less.                          assignment the channel region is at 86%, and
                                       placement spreads the assembler over the
                                       channel, the gaps and the packer region.
DR-9 A track budget per band, and the  Worst band at 364 of 550 vertical tracks.
     raw bus split 32 and 33 bits into Overflow of 187 tracks, mostly horizontal,
     the side channels.                tightest at the mouth of the gap under u_desc.
==== ================================= ==============================================

15 Power Grid
=============

15.1 Straps
-----------

The block has one supply pair, VDD and VSS, which also feeds the SRAMs'
vccd1 and vssd1. The grid is listed below.

===== ========== ======= ========== ============ ============================
Layer Direction  Width   Pitch      Offset       Use
===== ========== ======= ========== ============ ============================
met1  horizontal 0.48 um one row    on the rails standard-cell rails
met4  vertical   1.6 um  27.14 um   13.57 um     straps over the cell rows
met5  horizontal 3.2 um  P = 180 um P / 2        straps over the whole block,
                                                 supply pins
===== ========== ======= ========== ============ ============================

Vias join met1 to met4 and met4 to met5. The met5 pitch P is the chip
grid's pitch and is set once, as CHIP_GRID_PITCH in the layout settings.
Each net repeats every P, and VDD lies P / 2 above VSS. With the core
bottom at 10.88 um the VSS straps stand at y = 100.88 + 180 k um and the
VDD straps at y = 190.88 + 180 k um, 11 and 10 of them across the full
core width. Signals stay on li1 to met4, so met5 carries the supplies
alone.

15.2 SRAM connection
--------------------

Each SRAM has its own vccd1 and vssd1 ring on met4. The met5 straps run
over every macro and connect to that ring through met4 to met5 vias.

15.3 Static drop
----------------

The static drop limit is 2% of the supply on each rail, VDD and VSS, for
this one level. Sign-off computes power at the typical corner (1.80 V),
so the limit is 36 mV per rail. Each SRAM is taken at 5 mW, 35 mW for the
seven or 19.4 mA at 1.80 V. The drop is counted from the met5 straps, and
the chip's own drop to those straps comes on top of it.

16 Timing Budgets
=================

16.1 Margins
------------

Every path is timed with 0.4 ns of setup and 50 ps of hold uncertainty.
Cell and net delays are derated by 5% (0.95 early, 1.05 late). The SRAM
views are characterized at the typical corner only, so the macros get
twice that, 0.90 and 1.10 on their delays and 1.10 on their setup checks,
and figures that rest on these views are estimates.

The SRAM read data is valid after the falling edge of core_clk. The
clock-to-output delay of the 512 x 32 view is 0.383 to 0.529 ns over its
load range, so data leaves the macro at 6.25 + 1.10 x 0.529 = 6.83 ns at
the latest. The capture register (sky130_fd_sc_hd__sdfxtp_1) needs 0.45 ns
of setup at the slow corner.

16.2 Budgets
------------

The budgets that shape the floorplan are listed below, with the slack of
the first placement at the slow corner with ideal clocks.

================================ ============================== ============ ====================================
Path                             Available (ns)                 At placement Plan
================================ ============================== ============ ====================================
ADC pins to first register       12.5 - 5.0 - 0.4 = 7.1         +5.88 ns     capture registers at the south pins
raw pins to stage 1              12.5 - 6.25 - 0.4 = 5.85       +2.57 ns     stage 1 in the side channels
raw stage 1 to stage 2           12.5 - 0.4 = 12.1              +6.93 ns     about 1.8 mm along the side channels
raw stage 2 to pins              12.5 - 6.25 - 0.4 = 5.85       +3.55 ns     stage 2 in the side channels
SRAM read to capture             12.5 - 0.4 - 0.45 - 6.83 = 4.8 +2.59 ns     capture registers at the pins, one
                                                                (estimate)   load on each dout
SRAM address and mask slew       0.040 at ss (kit limit)        0.072 ns     buf_16 within 30 um of each pin
registers to out_data, out_valid 12.5 - 5.6 - 0.4 = 6.5         +4.96 ns     output registers at the north edge
out_ready to output registers    12.5 - 5.6 - 0.4 = 6.5         +1.90 ns     out_ready only enables
configuration in and out         25 - 10 - 0.4 = 14.6           +12.40 ns    receiver at the west pins
tail multiply                    two stages of 12.1             +0.75 ns     the recursion has eight cycles
================================ ============================== ============ ====================================

The tail multiply is the worst data path of the block, from zero_local[3]
to lane[3].zero_low_2[17] of the first stage. The worst endpoint overall,
+0.69 ns, is a scan enable pin reached from scan_en, which the layout
constraints time against a quarter of the cfg_clk period. Placed timing at
the slow corner therefore meets the target of coming within 5% of the
period before routing.

16.3 SRAM address slew
----------------------

The kit limits the slew at addr0, addr1 and wmask0 to 40 ps, which no
sky130hd cell meets at the slow corner. Each of the 124 connected address
and mask pins gets its own sky130_fd_sc_hd__buf_16 within 30 um. The worst
slew at placement is 72 ps, so every one of the 124 pins stays above the
kit's limit. The layout holds these pins to the 0.5 ns limit that the
views give the other SRAM inputs, and sign-off lists them under
[[timing.macro_pin]] with that reason (DR-10).

17 Sizes
========

The cell count is set by TAIL_STAGES. The synthesized netlist at each
accepted value is listed below.

========================= ======= ======== ========
Figure                    1 stage 2 stages 3 stages
========================= ======= ======== ========
standard cells            31,477  38,963   45,635
flip-flops                11,284  13,432   15,580
clock gates               24      32       40
cell area (um²)           394,770 477,928  561,946
cell area with scan (um²) 466,012 562,611  660,068
========================= ======= ======== ========

The figures were taken from the RTL as frozen. The changes that followed
the second design review add 324 flip-flops (the slot valid line, the
register-bus stages and the drain counter), and at TAIL_STAGES = 2 the
netlist then holds 38,935 cells, 13,756 flip-flops and 570,913 um² of cells
with scan. Each stage adds about 7,000 cells and 2,148 flip-flops. TAIL_STAGES = 2 is
nearest the 37,000-cell estimate, 1,963 cells above it, and is the RTL
default. After placement the block holds 54,033 standard cells and 15,085
taps, against the limit of 74,000 cells. The cells that placement added
include 14,865 repair buffers, the 298 buffers of the scan enable tree,
the 124 SRAM address drivers and 130 port buffers.

18 Verification
===============

18.1 Testbench
--------------

The self-checking testbench compares the output stream word by word with
the reference model, and in every run checks the raw bus against its input
of exactly two cycles before. Each run is selected by the plusarg ``test``.
The runs are listed below.

============ =============================================================
Run          Checks
============ =============================================================
workload     Staggered clusters of 63 to 96 samples and 23 channels that
             reach 96 samples in one bin. occupancy_pct is at least 70 and
             lost_samples is 0.
backpressure out_ready high in 70% of cycles at random, with random
             clusters. DROPPED and TRUNCATED counted to 0xFFFF, held
             there past it and cleared by a write. The bin number
             wrapping at 2^17 under bursts that cross it, counted from
             the run's alignment, and BADOP held at 0xFFFF meanwhile.
config       Reset values, every register written and read back, bad
             opcodes counted and cleared by a write, reads and writes while
             bursts stream, deferred settings at the rise of run enable.
             PRE changed from 4 to 20 by a short clear of CTRL[0] at every
             phase of the bin while bursts are open, with no sample
             delivered twice. STATUS[1] low for 32 cycles after the fall.
core_reset   Long and one-cycle pulses in mid-traffic and mid-packet,
             release at every group phase, no replayed write. A write cut
             after its header, whose data word is dropped, and the next
             packet executed. A pulse while core_clk is stopped, with
             config_ready low until core_clk runs again.
cfg_reset    Long and one-cycle pulses in mid-packet, config_ready low
             during either reset, no replayed write. Pulses at 16 phases of
             each core_clk cycle around a register write, which lands
             whole or not at all, with no other register changed.
overflow     Full bank regions and an exhausted descriptor queue, with the
             dropped and truncated counters. The descriptor count
             taken through slots that open one to four bursts while
             the packer reads, with every burst delivered, and through
             openings that outrun the output. The queue run out from
             empty with out_ready low by bursts that open two, three
             and four to a slot, the last entries falling to a slot
             that opens more bursts than are left, or exactly as many,
             each stall taking 265 bursts (Section 9.1).
windows      PRE and POST at 0, 2, 3 and 31 in six pairs, baseline frozen
             while a halo is open, also across gaps in adc_valid. A ring
             left full of valid rows by a core reset. A channel kept by a
             baseline below its samples, after a lower pedestal and after
             an undershoot of an integrating stage 0: CTRL[0] cleared and
             set again, with the input unchanged at the pedestal, keeps
             neither the channel nor its neighbours from the first bin of
             the new run period on.
framing      Misplaced adc_first with bursts open, the framing counter and
             realignment. A ring full of valid rows at realignment, an
             adc_first refused in the hold-off and no stale sample.
latency      Isolated pulses on edge and inner pads at three window
             settings and bursts cut by a gap in adc_valid or by the fall
             of run enable, header latency within the descriptor write
             window for each. Bursts cut by full regions, queued in the
             slot of their last sample. Run enable set, cleared and set
             again inside its drain at every bin phase, under hits on
             every group, each change first taken by the capture after
             the register write. test_mode with scan_en low: a core reset
             released just before the edge that takes adc_first, a core
             reset pulse between two edges and a configuration reset.
filter       Random tail coefficients, pedestals and thresholds, masked
             channels driven into saturation. PED, THR and MASK written
             while their channels stream, acting from the next valid
             slot or the one after, once after a gap in the channel's
             samples and once with none, where the slot before the first
             that reads the write must keep the old value.
random       Random settings, gaps in adc_valid, configuration traffic and
             back-pressure.
============ =============================================================

The workload run prints ``FIGURE occupancy_pct`` and ``FIGURE
lost_samples``, and the latency run prints ``FIGURE
header_latency_cycles``. The runs together take at most 40 seconds.

18.2 Sign-off
-------------

Sign-off checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in the three modes at
the slow and fast corners with extracted parasitics, the port budgets,
electrical limits, the power grid and static drop, DRC and LVS. The
landing checks run the lock, design, testbench, mutant and coverage
checks, synthesis, placement, the placement checks, the floorplan check,
the reset crossing check, the tail stage, head mask and keep unit checks,
the descriptor count mutants, the lock and design checks of the 100 MHz
configuration, the scan shift and reset state checks, the equivalence of
the placed netlist with the RTL, and the early sign-off on the placed DEF.

18.3 Own checks
---------------

The targets that sign-off does not measure are checked by the project's
own scripts, listed below.

===================== ===========================================================
Check                 Measures
===================== ===========================================================
floorplan check       Routing layers, utilization and aspect as set and as built,
                      macro columns and orientation, halos and side channels,
                      address drivers within 30 um, region densities, pin edges,
                      supply pins on met5, scan chains; spare groups and revision
                      ties by name, spare reach, and on the routed block the
                      reserved access over free spare outputs (Section 19).
layer comparison      A revision's GDS against its base outside the revision
                      layers (Section 19.5).
scan shift simulation A pattern shifted through every chain.
four-state reset run  No control output unknown after reset.
reset crossing check  No core_clk register but the link reset synchronizer and the
                      link-up flags is cleared or set by cfg_rst_n, and no other
                      reaches it at a data pin but through a synchronizer.
placement checks      No unconstrained endpoint, no constraint that matches nothing,
                      seven legal macros, every supply pin on its net and a
                      connected grid, on the placed database.
clock figures         Port-register skew and insertion delay after the tree and
                      on the final layout.
RC correlation        Global-route capacitance estimate against OpenRCX on nets
                      over 100 um, with fitted per-layer values.
stage margins         Slack movement from each stage to sign-off, the setup and
                      hold margin of each repair against the margin table, and
                      global-route WNS against sign-off.
port paths            Setup and hold slack of every port bit in func on the final
                      layout, with the hold cells on the worst paths (a report).
tail stage check      zsu_tail_stage alone against the filter equation of Section
                      4.2, 2 million random slots, in CI.
count mutants         The testbench's overflow run against 46 one-line edits of
                      the descriptor count (Section 8.3), each of which it must
                      fail, and the unedited RTL, which it must pass, in CI.
===================== ===========================================================

Every check fails when it cannot read or measure its input, and each is
seen to fail once on a bad input. The block is one level, so flat timing
across a hierarchy does not apply.

19 Spare Cells and Metal Revisions
==================================

The base layers hold spare cells and a revision number that a change of
the upper layers alone can use, so that a late logic fix or a new revision
number needs no new base masks.

19.1 Revision number
--------------------

REVISION (address 0x006, Interface Specification, Section 2.2) reads the
major release number in bits [15:8] and the minor one in bits [7:0]. It
reads 0x0102 at release 1.2, 0x0103 at release 1.3 (a metal revision of
1.2) and 0x0200 from release 2.0 on, whose base layers hold the
function of release 1.3. Each bit
comes from a tie cell of its own (sky130_fd_sc_hd__conb_1, wrapper
``zsu_revision``), whose HI or LO
output is wired to exactly one gate of the register read multiplexer. The
tie stands within 20 um of that gate. A metal revision sets a bit by
moving that wire to the tie's other output.

19.2 Spare groups
-----------------

The block holds 49 spare groups (wrapper ``zsu_spare_group``) of the 14
kit cells listed below, 686 cells or 1.9% of the block's cells. Groups 0
to 47 are spread over the standard cells, and group 48 stands beside the
register block (Section 19.4).

=================== ============================ ===== =========================
Cell                Kit cell                     Count Inputs
=================== ============================ ===== =========================
tie                 sky130_fd_sc_hd__conb_1      1     none
clock gate          sky130_fd_sc_hd__sdlclkp_2   1     CLK core_clk, GATE low,
                                                       SCE scan_en
flip-flop, reset    sky130_fd_sc_hd__dfrtp_1     2     clock from the gate, D low,
                                                       RESET_B high
NAND2               sky130_fd_sc_hd__nand2_1     2     high
NOR2                sky130_fd_sc_hd__nor2_1      2     low
inverter            sky130_fd_sc_hd__inv_2       2     low
MUX2                sky130_fd_sc_hd__mux2_1      1     low
AND-OR-invert       sky130_fd_sc_hd__a21oi_1     1     low
XNOR2               sky130_fd_sc_hd__xnor2_1     1     low
buffer              sky130_fd_sc_hd__buf_4       1     low
=================== ============================ ===== =========================

Every input is held by the group's tie cell. The layout swaps the
flip-flops for their scan twins (sky130_fd_sc_hd__sdfrtp_1) and stitches
them into the scan chains by placement, and the gate takes scan_en from
the scan-enable leaf beside the group's first flip-flop. In functional mode the gate stays
closed, so an unused spare flip-flop holds and draws no clock power below
its gate. In scan shift the gate opens and the flip-flops shift with the
chain. The gate is a sink of the core_clk tree from the base layers on. A
change that uses a spare flip-flop moves the gate's enable, and if needed
its reset, from the tie to a logic net in metal, and leaves the tree as
it is.

Planned at 36 groups, the count was raised to 48 because the standard
cells include two strips of about 30 um beside the macro columns along the
west and east sides, 1.4 and 1.8 mm long, and the gaps between the
macros. With 36 groups the nearest group of some cells stood 176 um away
or more in every placement that was tried, over the reach in Section 19.4.
The 49th group was added at release 2.0. Release 1.3 used up the one
group within 150 um of the counters and the read multiplexer, where a
register change is most likely to land.

19.3 Kept cells
---------------

Every spare cell, every revision tie and every net from a tie to the
spare inputs or to the read multiplexer is kept by name, at its size,
from synthesis through every layout step (dont_touch). Dead-logic removal,
tie repair, buffer removal, resizing and the repair rounds pass them by.
The scan swap, which makes each flip-flop anew, the stitch and the clock
tree builder cannot change a kept instance, so the spare flip-flops and
gates, with the tie nets, are released for those steps and kept again
right after them. The tree builder resizes clock gates, so each spare
gate is given back its size when it is kept again. The floorplan check counts every group's cells by name
and kit cell, and the revision ties with their nets, on the placed and on
the routed layout.

19.4 Placement
--------------

After global placement the spread groups are placed at the centres listed
in the table flow/spare_sites.tsv, and group 48 at the centre of the
register block's cells (every cell of ``u_regs`` but the revision ties),
moved to the nearest 10 um bin that holds cells. The table is written by
a search that ``make spare-sites`` runs on a globally placed database,
once for a base release, so that placement runs no search.

The search places the groups by the density of the standard cells: a
weighted k-means over 10 um bins of cell area, started from a
farthest-point spread. Reach is then judged over every 10 um of the
placement rows, so that cells that repair adds later in a sparse strip are
covered too. While a point of the rows lies farther than 115 um from the
nearest group, the group whose move brings that point nearest is moved
there, and every group is drawn to the centre of the smallest circle round
its rows. The spread is started from four bins (the heaviest and three
corners), and the best is kept. Groups stand on bins that hold cells,
outside the side channels and the other soft blockages, and at least
20 um from the SRAM address and mask pins, whose drivers take the pockets
there. Each group's cells are placed at its centre and legalized round it.

The reach target is every standard cell within 150 um of the centre of
the nearest group, both at the maximum and at the 95th percentile,
measured by the floorplan check on the placed and on the routed layout. At
least two groups stand within 150 um of the centre of the register
block's cells, measured by the same check.

19.5 Revision layers
--------------------

A metal revision may change mcon, met1, via, met2, via2, met3, via3 and
met4. li1 and every layer below it, via4 and the met5 grid stay as they
are, and so do the cells and their places. The layer comparison check
compares a revision's GDS with its base's on every other layer.

The output pins of the kit's cells lie on li1, and an unused output has
no contact. Over every unused spare output and over the free output of
each revision tie, met1 and met2 are kept from the router by a routing
blockage that leaves no shape in the GDS. A revision places the mcon
contact and its wire there without moving another net.

19.6 Unused spares in the checks
--------------------------------

The table below gives what each check sees of an unused spare.

======================= ==========================================================
Check                   Unused spare
======================= ==========================================================
structure               Kit cells with constant inputs and unread outputs, which
                        are neither latches, loops nor undriven nets.
equivalence, RTL        The spare cells stand in the RTL and the netlist alike, and
                        the flip-flops are compared as registers that never load.
gate simulation, bench  The flip-flops start at a random or unknown value and keep
                        it, since they have no reset and their gate stays closed.
                        No output reads them.
scan shift              The flip-flops are links of the chains and shift.
four-state reset        The flip-flops stay unknown after reset. They reach no
                        control output.
crossings               Registers of core_clk whose data is constant.
timing                  A tied enable stops the clock at the gate in the timer,
                        although SCE opens it in the test modes. The constraints
                        take GATE as 1 by case analysis in every mode, so the
                        spare flip-flops and the scan paths through them are
                        timed. In functional mode this adds paths that cannot
                        toggle and hides none.
power                   Leakage, and the gates' clock pins on their tree leaves.
======================= ==========================================================


20 Latencies
============

Every latency that the testbench holds to an exact number of core_clk
edges is listed below. Edge n is the rising core_clk edge at which the
block samples a port or a register takes a value, and T is TAIL_STAGES.
A slot is captured at the edge that samples its four samples. The
figures were measured on the RTL at T = 1, 2 and 3.

=== ========================================= ======================================= ===================
Row From                                      To                                      Edges
=== ========================================= ======================================= ===================
1   raw_in_data and raw_in_valid sampled at   the same word on raw_out_data and       n + 2 (driven from
    edge n                                    raw_out_valid, sampled by the link      n + 1)
                                              block
2   rise of core_rst_n                        first edge that takes adc_* and raw_in  the third edge (the
                                                                                      first in test_mode)
3   configuration word taken at cfg_clk edge  the register takes the write            5 core_clk edges
    A, link idle                                                                      after the first one
                                                                                      that follows cfg_clk
                                                                                      edge A + 1
4   CTRL write taken at edge L, link idle     first slot with the new internal run    the slot captured at
                                              enable                                  L + 1
5   fall of the internal run enable           its earliest rise                       32
6   capture of a slot at edge c               the slot reads PED                      c + 2
7   capture of a slot at edge c               the slot reads THR and MASK             c + 3 + 5T
8   framing error: adc_first out of place,    FRAMING counts it                       c + 2
    captured at edge c
9   capture at edge c of the slot whose ring  DROPPED or TRUNCATED counts it          c + 9 + 5T
    read reads the dropped or closing sample
    (PRE + 2 bins after its own capture)
10  framing error at slot s                   adc_first is refused for slots s + 1    the ninth slot
                                              to s + 8; one in group position aligns
11  core reset released, FIFO empty           first configuration word taken          the first cfg_clk
                                                                                      edge after the
                                                                                      release
=== ========================================= ======================================= ===================

A register write of row 3 at the bench's clock periods (12.5 and
25.1 ns) thus lands at the eighth core_clk edge after cfg_clk edge A, or
the ninth where a core_clk edge follows A within 0.1 ns. A per-channel
write that lands at edge L is first seen by the slot captured at
L + 1 - 2 for PED and L + 1 - (3 + 5T) for THR and MASK. With row 9, a
sample captured at edge k reaches DROPPED or TRUNCATED at
k + 8 (PRE + 2) + 9 + 5T.

config_ready changes only at cfg_clk edges, and falls with cfg_rst_n
asynchronously. out_valid and out_data hold at the edge after a cycle in
which out_ready is low. Where a counter event and a write of that counter
meet, or a setting write meets the rise of the run enable, the outcome is
given by the Interface Specification, Section 4.

The testbench bounds, but does not hold exactly, the latency from a
burst's last sample to its header at the output, from a read to its
response, from a configuration release to config_ready (6 cfg_clk edges),
and the reading of STATUS[1] around a change of the run enable. With the
output idle, a header is first sampled with out_valid high 21 + 5T edges
after the capture of the slot that reads the burst's last sample from the
ring, which is 8 (PRE + 2) edges after that sample's own capture (26, 31
and 36 edges at T = 1, 2 and 3). With the output idle, a read response is
first sampled with out_valid high 7 edges after the edge at which a write
in the read's place would take effect (row 3).

21 Speed Grade of 100 MHz
=========================

Release 2.0 adds a speed grade with core_clk at 100 MHz (10.0 ns) at the
same ss 1.60 V 100 C corner. One layout, built at 10.0 ns, is signed off at
both grades. The outline, the seven SRAMs, the scan chains, the clock
gates and the margins of Section 16.1 are those of the 80 MHz grade, and
hold is also timed at ff. The delays of the ADC array and the link block
do not scale with core_clk, so every port budget stays in nanoseconds.
cfg_clk stays at 40 MHz and the test clock at 25 MHz. Every cycle at the
ports and registers of the Interface Specification, and every latency of
Section 20, is that of the 80 MHz grade.

21.1 Clocks
-----------

The clocks of the grade in each mode are listed below.

======= ========= ======== ======= =========
Mode    core_clk  cfg_clk  scan_en test_mode
======= ========= ======== ======= =========
func    10 ns     25 ns    0       0
capture 40 ns     40 ns    timed   1
shift   40 ns     40 ns    1       1
======= ========= ======== ======= =========

21.2 Constraints
----------------

The constraints of both grades are one set. The functional constraints
take the core_clk period from the Tcl variable core_period, which is
12.5 ns unless it is set before they are read, and the test-mode
constraints take the crossing bounds from the same variable. A grade's
build and sign-off set it to 10.0. The values that follow the period and
those that stay are listed below.

================================== ============= =========== ===========
Constraint                         Rule          80 MHz (ns) 100 MHz (ns)
================================== ============= =========== ===========
core_clk period                    core_period   12.5        10.0
reset assertion to synchronizers   one period    12.5        10.0
FIFO write pointer, FIFO words     one period    12.5        10.0
core link-up flag                  one period    12.5        10.0
FIFO read pointer                  period - 2.5  10.0        7.5
scan ports in func, each way       period / 4    3.125       2.5
adc_* input                        fixed         5.0         5.0
raw_in_* input, raw_out_* output   fixed         6.25        6.25
out_ready input, out_* output      fixed         5.6         5.6
config_* each way (cfg_clk)        fixed         10          10
every port, capture and shift      fixed         10          10
================================== ============= =========== ===========

The sign-off limits of the grade carry a core_clk period of 10 ns in
func, and the scan ports' func budget of 2.5 ns, a quarter of the period
as at 80 MHz.

The layout constraints leave scan_en and test_mode free and time them
against the functional clocks. At 12.5 ns a launch on one clock meets the
next edge of the other 12.5 ns later. At 10 ns the closest edges of
core_clk and cfg_clk are 5 ns apart, which the quarter-period budgets
outside leave no room for, and test_mode also reaches every reset pin and
clock gate enable through the bypass. No sign-off mode has these paths,
but where one of them reaches a functional endpoint it is that endpoint's
worst path in the layout constraints, from which the repairs work. The
reset bound of one period also reaches every reset pin through
the bypass, and it counts from the port's input delay, which is set
against the clock arrival at the reference register, so less than the
period is left for the reset tree. The layout constraints of the grade
therefore time test_mode's cfg_clk leg into cfg_clk endpoints only and
the core_clk legs of scan_en and test_mode into core_clk endpoints only,
and end the reset bound at the six reset synchronizer flip-flops, each
exception with its reason. Removal from the reset ports is still
repaired into both clocks, whose edges meet at 0 ns as they do in phase
in the test modes.

The removal of cfg_rst_n at the core clock's link synchronizer
(u_config.u_core_link_reset), which capture and shift time, needs about
0.6 ns more than the port's wire at ss. Left to the hold repair, that
delay went onto the port's trunk and lengthened the functional bound to
the synchronizer bypass beyond the period, so the flow places two delay
cells (dlygate4sd3_1) before each of the synchronizer's reset pins.

21.3 Budgets
------------

The budgets at 10.0 ns are listed below, with the worst slack in func
mode at the slow corner of the trial build of commit 40d38da at global
route, and that of the sign-off command on the build of release 2.0
(commit b857c3c).

================================ ============================== ============ =============
Path                             Available (ns)                 Trial, at    Release 2.0,
                                                                global route sign-off
================================ ============================== ============ =============
ADC pins to first register       10 - 5.0 - 0.4 = 4.6           +2.22 ns     +1.92 ns
raw pins to stage 1              10 - 6.25 - 0.4 = 3.35         +0.30 ns     +0.73 ns
raw stage 1 to stage 2           10 - 0.4 = 9.6                 +3.20 ns     +4.54 ns
raw stage 2 to pins              10 - 6.25 - 0.4 = 3.35         +0.81 ns     +1.13 ns
SRAM read to capture             10 - 0.4 - 0.45 - 5.58 = 3.57  +2.25 ns     +2.17 ns
                                                                (estimate)   (estimate)
registers to out_data, out_valid 10 - 5.6 - 0.4 = 4.0           +2.26 ns     +2.14 ns
out_ready to output registers    10 - 5.6 - 0.4 = 4.0           +0.40 ns     +0.96 ns
configuration in and out         25 - 10 - 0.4 = 14.6           +12.33 ns    +12.17 ns
tail multiply                    two stages of 9.6              +0.35 ns     +1.09 ns
descriptor write                 10 - 0.4 = 9.6                 +0.78 ns     +2.17 ns
channel gate enables             10 - 0.4, less the gate's      -0.01 ns     +2.87 ns
                                 setup and earlier clock
================================ ============================== ============ =============

The SRAM read data leaves the macro at 5.0 + 1.10 x 0.529 = 5.58 ns at
the latest. What a port path loses to the clock is the tree's on-chip
variation over the insertion delay, 5% of about 4.4 ns at ss, since the
port registers stand within 0.19 ns of the mean arrival against which the
budgets count. The trial build missed 10.0 ns in func mode by 0.009 ns at
global route and by 0.151 ns after routing and the repair round, at two
channel gate enables of the packer whose worst path in the layout
constraints was a test-mode leg, and met hold at ff by 0.130 ns. Its
record is the run record Speed Grade Trial at 100 MHz. The release build
is recorded in the run record Release 2.0.

On the build of release 2.0.1 the worst func path at 10.0 ns is the
configuration FIFO read into the parser's decode registers (10 - 0.4 =
9.6 ns available), at +0.233 ns, because the delay cells that meet hold
across the crossing in capture (Section 12) stand on those paths. The
next is the tail multiply at +0.746 ns. The port paths of release 2.0.1
are listed in the integration notes, Section 5, and the build is
recorded in the run record Release 2.0.1.

21.4 Changes
------------

Five paths of the trial build failed, came within 0.5 ns of the period
at global route, or rested on the repair. Each has a change that keeps
the cycle of every port and register of the Interface Specification, as
listed below.

======================== ==================================================
Path                     Change
======================== ==================================================
channel gate enables     Each channel gate of the packer opens on
                         burst_active and the match of burst_channel, both
                         registers, or while rst_n is low (Section 2.4),
                         and data_issue selects between load and hold at
                         the data inputs of the channel's seven pointer
                         flip-flops. Each pointer still loads exactly when
                         data_issue and the match hold.
raw bus stage 1          The data flip-flops of stage 1 load in every cycle
                         and stage 2 takes the registered valid as its
                         enable, so raw_in_valid reaches one flip-flop.
                         raw_out_data still repeats the input of two cycles
                         before and holds while raw_out_valid is low.
tail multiply            The products stay in carry-save form through
                         cycles 1 and 2, with one carry-propagate adder in
                         cycle 3 (Section 4.3). The state is written at the
                         end of cycle 4 as before.
output registers         The head entry of the output FIFO is selected by
                         fifo_head alone, and out_ready, with out_valid and
                         the non-empty test, chooses between it and the
                         held word in the last gate before the output
                         registers, which load in the same cycles.
descriptor write         A register (head_mask) holds the lane mask of the
                         close-order entry at the head. It loads push_valid
                         when a push meets an empty queue or when the head
                         advances onto the entry that a push writes at the
                         same edge, and otherwise the next entry's mask on
                         a head advance. The lane entry is selected by the
                         one-hot lowest lane, and the word reaches u_desc
                         in the same cycle.
======================== ==================================================

21.5 Layout
-----------

The layout is built once, at 10.0 ns, by the flow's default
(CORE_PERIOD). Synthesis, every repair and the clock tree work at that
period, and both grades are signed off on the result.

Nothing but their data paths held a clock gate's registers together in
global placement, and those paths are sliced by bit across the gates, so
the registers of different gates lay interleaved and the assembler
groups spread over up to 880 um. The clock net of every gate but the
spare groups' is weighted 10 in global placement, which keeps each
gate's registers together (an assembler group about 200 um wide, as at
release 1.2). On the build of release 2.0.1 the core_clk tree holds 1,686
buffers at the tree stage, against 2,942 in the base of release 2.0 and
2,432 at release 1.2, with up to 10 levels.

Each repair keeps a setup and a hold margin from the margin table
(flow/stage_margins.tsv), measured as the largest loss of slack from the
stage to sign-off over the endpoints that end near the limit. Every hold
repair keeps 0.80 ns of setup slack, and the hold step that the router
runs inside a setup repair pads nothing, so that the hold cells on the
port paths leave their setup budgets (Section 21.3) intact.

21.6 Power
----------

Standard-cell power on the workload run, at the typical corner and each
grade's own bench period, is 51.54 mW at 80 MHz and 64.09 mW at 100 MHz
(sign-off of the build of release 2.0.1), against 54.38 mW of the base
at 80 MHz and the trial's estimate of 67.0 mW at 100 MHz. The static drop
is 0.19% (3.4 mV) at 80 MHz and 0.21% (3.8 mV) at 100 MHz, within the
limit of Section 15.3.
