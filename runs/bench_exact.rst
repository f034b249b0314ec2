.. ===========================================================================
.. bench_exact.rst : exact bench checks and the surviving mutants
.. ===========================================================================

=======================================
Exact Bench Checks and Mutant Survivors
=======================================

1 Cause
=======

Four checks of the testbench judged their case loosely or not at all. The
rise of run enable was taken by the model anywhere in a 7 to 10 cycle
window that the specification does not state, and the stimulus kept ADC
samples out of it. Writes of PED, THR and MASK to a streaming channel were
judged only after a gap of six bins in the channel's samples. No run used
test_mode, and FRAMING was never driven to saturation. Four mutants of the
whole design survived the sign-off mutant run (runs/signoff_review.rst,
Section 5), and one more of the control draw.

2 Fix
=====

The bench now holds the timing of the configuration link. With the link
idle the FIFO takes a data word at the cfg_clk edge after the one that
accepts it at the port, and the write lands in its register at the fifth
core_clk edge after the first core_clk edge that follows. The first ADC
word that a change of run enable reaches is the one presented in the next
cycle, the first in which STATUS[1] reads the new value, and Section 10.4
of the specification now says so. Counted from the port at the bench's
periods of 12.5 and 25.1 ns, the capture takes that word at the ninth
core_clk edge after the cfg_clk edge that accepts the data word, or the
tenth when a core_clk edge follows that edge within 0.1 ns. Every CTRL
write with no read outstanding is modelled at that capture in every run.

A slot reads PED two edges after its capture and THR and MASK at the keep
unit's group select, 3 + 5 x TAIL_STAGES edges after it. These stages are
the bench's, measured on the RTL, because the specification does not give
them. The runs were extended as listed below.

============ =================================================================
Run          Added
============ =================================================================
latency      CTRL set, cleared and set again inside its drain, each write
             landing at a chosen bin phase, eight passes, under hits on pads
             1, 5, ..., 29. 576 bursts start at the first enabled slot and
             close, truncated, on the last. test_mode with scan_en low: a
             core reset released just before the edge that takes adc_first,
             a core reset pulse between two edges and a configuration reset.
filter       PED[9], THR[16] and MASK[24] set and cleared with no gap in the
             channel's samples, six writes, the first slot to read each one
             being the channel's own or one cycle later. The model splits
             there. In all six the RTL took the new value at that first slot.
framing      FRAMING counted to FFFE, then FFFF after four more errors, then
             0000 after a write, 65538 errors in 655,000 cycles of adc_first
             and adc_valid in every cycle with run enable low. The model is
             not stepped through those cycles.
============ =================================================================

Each added check was seen to fail on a bad input: the landing edge one
earlier or one later, the read stage of PED, THR and MASK one edge earlier,
test_mode ports taken from the third edge, and a FRAMING counter that
wraps (read 0002) each gave BENCH FAIL.

3 Mutants
=========

The survivors of the sign-off mutant run are listed below with the outcome
after the change. ``signoff run --only mutants`` on the changed bench
caught 27 of 30 mutants over all modules (26 before) and 19 of 20 in
control logic, with the same draw.

====== ============================================== ==============================
Number Mutant                                         Outcome
====== ============================================== ==============================
1      u_regs.g_stage[1].act_zero_stage never reset   argued below, no port sees it
3      u_assembler.bank_wr_en never reset             argued below, no port sees it
6      parser reg_addr under a link clear             not worked on, parser redesign
26     u_input.tail[1].u_stage.valid_1 never reset    caught by latency (test_mode)
106    u_ring0.wr_select_n stuck at 0 (control)       argued below, no port sees it
====== ============================================== ==============================

Mutant 26 needs a core reset that reaches the stage with no core_clk edge
inside it, which only test_mode gives, because in func the synchronizer
holds the reset through two edges and valid_1 takes the cleared in_valid at
the first. The test_mode pulse leaves a stale valid flag in the second
stage, whose input_1 holds the first stage's saturated output, and the
keep unit counts a hit on pads 0 to 3 against the reset threshold of 0x3FF.
The run that follows at PRE and POST 31 then delivers bursts of channels 0
to 4 that the model does not expect. The same mutant in the first stage
stays invisible: its stale sample is x - p, at most 1023, which never
exceeds the reset threshold.

Mutant 1. The active copy of stage 1's zero coefficient keeps its value
through a core reset. It is read only through zero_local, and the products
that use zero_local multiply previous_input_1, which is held at zero while
any of run_1 to run_4 is low. The reset clears those flags, and only slots
captured after run enable rises set them again. The rise loads the active
copy at its own edge, from the register that the reset cleared or a write
set, and zero_local takes it at the next edge, before the first of those
slots reaches the stage. This holds with core_clk stopped and in
test_mode.

Mutant 3. bank_wr_en keeps its value through a core reset, so the bank
takes one more write, at the first edge in reset or the first after a
release with no edge inside, at the address and data of the write that the
reset cut. The reset clears the region pointers, the pending descriptors
and the queue. The packer reads a bank word only for a descriptor queued
after the reset, and the assembler writes every word of that burst before
the descriptor, so each address that the extra write touched is written
again before any read.

Mutant 106. With the write select of u_ring0 stuck active, the macro is
also written at every edge inside a core reset, at address 0 with the
cleared write data. After the release the slot line restarts at bin 0,
group 0, with its valid flags clear, so the unit writes address 0 again in
the first cycles after every reset. The only other difference is during
scan_en, which the bench holds low.

4 Bench Time
============

The bench's processor time, as ``signoff run --only bench`` reports it for
the commit before the change and for the change, is listed below. The
model is not stepped through the 131,000 empty bins before the bin wrap
either, which pays for part of the FRAMING stretch.

============ ======== ========
Run          Before   After
============ ======== ========
framing      18.0 s   23.6 s
latency      0.12 s   0.35 s
filter       0.23 s   0.19 s
all twelve   26.5 s   33.4 s
============ ======== ========

The second figure was taken with the machine more loaded, so the change
costs about 6 s, inside the 40 s that the runs together may take.

After the merge with the link bench (commit 98124a7), the bin wrap moved
into the backpressure run and FRAMING saturation was taken out again:
with both, the runs took 37.1 s in a sign-off run on a loaded machine,
under 3 s from the budget. The twelve runs then took 25.0 s. FRAMING
saturation stays a listed gap.

5 Unchecked and Open
====================

The link landing edge and the read stages of PED, THR and MASK were
bench figures taken from the RTL; the specification now states both
(Sections 10.2 and 10.4). The test_mode runs use the func clock periods,
not the 40 ns of the capture mode, since the zero-delay simulation depends
only on their order. Mutant 6 is no longer drawn, since the parser was
rebuilt.

In test_mode a cfg_rst_n pulse with no core_clk edge inside it clears the
write side of the link but never raises the core side's link clear, whose
synchronizer samples the combined reset only at core_clk edges. In a trial
with a 4 ns pulse, config_ready stayed low past eight cfg_clk cycles and
the parser read stale FIFO words again, giving read responses that no read
had asked for. In func the reset synchronizer stretches every pulse over
two edges. The bench keeps its test_mode configuration reset over two
cfg_clk cycles, and the specification now asks cfg_rst_n to hold across
a rising core_clk edge in test mode (Section 2.2).
