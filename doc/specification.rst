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
                and raw_in_valid are ignored. The configuration link (FIFO
                and parser) is reset too, and config_ready is low.
cfg_rst_n       The configuration link and the receiver's packet tracker
                are reset, and config_ready is low.
                The datapath and the register values are not touched.
=============== ============================================================

The configuration link is reset when either reset is asserted. The two
raw resets are combined (AND of the active-low inputs), and the combination
enters one ``zsu_reset_sync`` in each domain. It clears the FIFO pointers
and their synchronizers, the parser and config_ready, so a short pulse on
either reset clears both sides of the FIFO before either side runs again.
config_ready rises only after the core side's release has been
synchronized into cfg_clk.

The receiver's packet tracker is the exception. It mirrors the packet state
of the downlink decoder, which is reset with cfg_rst_n, so it takes
cfg_rst_n alone. After a core reset in mid-packet the decoder's next word is
still marked as a data word, and the parser discards it (Section 10.2).

A cfg_rst_n edge that lands in the cycle of a register write can leave that
register partly written, because the link reset asserts at once on the core
side. The integration notes require the configuration reset to be asserted
only while the link is idle.

2.3 Modes
---------

Three modes are timed. The test modes hold their controls by case
analysis.

====== ========= ======== ======= =========
Mode   core_clk  cfg_clk  scan_en test_mode
====== ========= ======== ======= =========
func   12.5 ns   25 ns    0       0
capture 40 ns    40 ns    0       1
shift  40 ns     40 ns    1       1
====== ========= ======== ======= =========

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
  with adc_valid sets the flag, and that slot is group 0 of bin 0.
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
valid bit. The active settings of Section 11.4 are read at the stage that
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
The two multiplies of a stage take two cycles. The recursion closes within
the eight cycles of the bin.

4.3 Cycle budget
----------------

At the slow corner a full adder takes about 1.2 ns, so a 15 by 10-bit
product is split over two register stages. Each stage of the filter is
read, multiplied, summed and written back in at most seven cycles, inside
the eight-cycle recursion.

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

In any slot of bin T the counters therefore describe bins up to T-1.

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

    keep(c, t)     = stored next_keep(c), formed in bin T-1
    keep_eff(c, t) = keep(c, t) and read valid and fresh and enabled
    stored next_keep(c) = next_keep(c)

where "enabled" is the flag of the current slot. Reset clears the stored
flags. An invalid or stale sample is never kept.

7 Baseline Tracker
==================

The tracker works at the ring read. Each channel has a baseline register
bl[c] of 23 bits signed, 15 integer and 8 fraction bits, reset to 0. Its
integer part is B[c] = bl[c] >>> 8.

For the sample s read from the ring, in the same slot as its keep flag::

    out = clip( s - B[c], 0, 1023 )                         (10 bits)
    if read valid and fresh and enabled and not keep_eff:
        bl[c] = bl[c] + ( ((s <<< 8) - bl[c]) >>> SHIFT )

SHIFT is the baseline shift, 0 to 15. The baseline is therefore frozen
exactly while the sample's own halo is open. The hit compare of Section 6.1
reads the same register, as it stands before this step, so hits in bin T
are judged against the baseline of bins up to T-D-1.

The tracker follows only samples that are not kept. If the baseline has
followed an undershoot, for example from a zero coefficient larger than
the pole, the samples that follow sit above the threshold, keep their own
halo open and hold the baseline where it is. The channel then stays kept
until run enable is cleared, which resets the filters. Coefficient sets
must therefore not undershoot by more than the threshold.

8 Burst Assembler
=================

8.1 Bursts
----------

A channel's kept samples form bursts. Each channel has one open burst at
most, with its start bin (17 bits), length (up to 96) and truncated flag.
In the slot of sample t of channel c, with keep_eff, next_keep and the
tracker output out, the channel does the following.

1. If the channel is blocked and keep_eff is 0, the block is cleared.
2. If a burst is open and keep_eff is 0, the burst closes with its
   truncated flag set. This happens when the next sample is invalid,
   stale, or run enable has fallen.
3. If keep_eff is 1 and no burst is open and the channel is not blocked,
   a burst opens at bin t if the channel has fewer than two pending
   descriptors, a descriptor entry can be reserved and the channel's
   bank region has a free word. Otherwise the burst is dropped, the
   dropped counter counts it and the channel is blocked.
4. If keep_eff is 1 and a burst is open (including one opened in step 3),
   out is appended. A sample that starts a new word needs a free word in
   the region. Without one the sample is not appended, the burst closes
   with its truncated flag set and the channel is blocked.
5. After an append, the burst closes when its length reaches 96, or when
   next_keep is 0. Its truncated flag is then clear.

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
of its last sample, except a burst cut in step 2, which closes in the slot
of the sample that was not kept. Thirty-two channels that close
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
which frees the region as it advances. A configuration read response is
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
Gray pointers and two-flop synchronizers in each direction. After any
reset the core-side parser discards words until a marked one, so a packet
cut by a reset is dropped whole. A marked word that arrives while the
parser waits for a data word ends the incomplete write, which is dropped,
and starts a new packet.

10.3 Registers
--------------

Registers live in core_clk. The global registers are in the config unit.
The per-channel pedestal registers are in the input unit, and the
threshold and mask registers in the keep unit, on the same register bus.
The register map is given in the Interface Specification.

10.4 Active settings
--------------------

PRE, POST, SHIFT and the tail coefficients have active copies that the
datapath reads. The active copies load from the registers in the cycle in
which run enable rises, and hold at all other times. A write takes effect
at the next rise of run enable, and slots still in flight when run enable
falls keep the settings that they entered with. The per-channel registers act at the
channel's next slot that reads them. When run enable falls, slots stop
being enabled, and open bursts close at their channel's next read.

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
FIFO read pointer (Gray)     synchronizer set_max_delay 12.5 ns
FIFO words                   qualified    by the synchronized write pointer
core link-up flag            synchronizer into cfg_clk
combined link reset          reset        a zsu_reset_sync in each domain
core_rst_n, cfg_rst_n        reset        a zsu_reset_sync in each domain
============================ ============ ==================================

13 Test
=======

Every flip-flop is a scan flip-flop, in sixteen chains. Chain 15 holds the
cfg_clk domain and chains 0 to 14 hold core_clk, balanced within 5% and
stitched by placement. No chain ends on a synchronizer's first stage. Shift
runs at 25 MHz. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the
wrapper ``zsu_clock_gate``, with scan_en on SCE. test_mode bypasses every
reset synchronizer, and scan_en holds every SRAM chip select inactive. The
scan ports stand in the RTL, with scan_out tied low until stitching.
