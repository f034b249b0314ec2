.. ===========================================================================
.. mutants_keep.rst : keep unit under the sign-off mutant reading
.. ===========================================================================

==================
Keep Unit Mutants
==================

1 Run
=====

The sign-off mutant check was run with the zsu_keep entry of
[[mutants.keep]] taken out, in a configuration copy under build/. Every
one of the twelve runs failed with no mutant on, as before::

    with no mutant on, run test=workload of gubbio_zsu_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL at 17706.2 ns: header 874c0054,
    expected channel 0 start 72 length 96 truncated 0

2 Cause
=======

The testbench was built with only zsu_keep replaced by its flattened
reading, and the unit's registers were printed every cycle in both builds.
The first difference is in stored_keep, at the first keep flag of group 1.
The written store ``stored_keep[4*read_group +: 4] <= next_keep`` is
read as a mask and a data word, and the flattened Verilog forms the data
word as ``next_keep[$signed(-4*read_group) +: 32]``. The standard places
the four bits at offset 4*read_group. Verilator places them at offset 0,
so the flags of groups 1 to 7 are lost and the headers carry the wrong
channels. The Verilog is right. The simulator passes the workload and
windows runs on the flattened unit, Icarus Verilog and the simulator pass
the small case below, and every run passes in Verilator once that one
expression is written as a shift.

The group-clocked baseline registers named by the earlier reason are not
involved. A register behind the kit's clock gate, capturing data
launched on the ungated clock, gives the same result as written and
flattened.

The smallest case is tests/cases/flat_select.v, run by
``make flat-select-case``:

========== ============ ============
Form       stored       verdict
========== ============ ============
as written 87654321     BENCH PASS
flattened  00000001     BENCH FAIL
========== ============ ============

3 Decision
==========

The entry stays, with a reason that begins with "tool:". ``make
keep-mutants`` stands in. It applies each one-line edit of
tests/cases/keep_mutants.txt to a copy of the unit and runs the
testbench's twelve runs, without assertions, until one fails. It takes
about 50 s on four threads. Its bar is the sign-off bar of 85%.

================== ========= ======================================
Mutant             Verdict   Run that caught it
================== ========= ======================================
neighbour_drop     caught    test=windows
window_edge        caught    test=windows
pre_window_lost    caught    test=windows
pad_32_present     caught    test=windows
usable_ignored     caught    test=windows
fresh_ignored      caught    test=windows
slot_flag_lost     caught    test=latency
enable_ignored     survived  no port sees it (Section 4.2)
stored_keep_reset  survived  no port sees it (Section 4.3)
mask_ignored       caught    test=filter
threshold_reached  caught    test=random,seed=2
bin_hit_lost       caught    test=windows
group_compare_lost caught    test=windows
age_wraps          caught    test=windows
age_reset_near     caught    test=latency, also test=core_reset
bin_end_early      caught    test=windows
mask_data_bit      caught    test=filter
threshold_address  caught    test=windows
tracker_in_halo    caught    test=windows
shift_unsigned     caught    test=windows
================== ========= ======================================

18 of 20 are caught, above the bar of 85%. The two survivors are
equivalent at the ports, as argued below. The list
tests/cases/keep_mutants_noop.txt, whose one edit changes nothing, fails
the check with 0 of 1 caught.

4 Survivors
===========

4.1 Pad ages after reset
------------------------

age_reset_near sets the pad ages to 0 at reset, a hit in the last bin,
where Section 6.2 of the specification sets them to 63. The core_reset
run now ends with a run at POST 31 that starts right after a core reset.
The ADC stream is held while POST, THR[20] and CTRL are written, so the
block aligns five bins after the release and its reads are fresh two
bins later. Only the halo of one hit on pad 20 may be kept, three bursts
of 32 samples. The mutant keeps every channel from the first fresh read
on::

    BENCH FAIL at 295981.2 ns: header 806c0000 with no burst expected

The latency run catches it first, at the PRE and POST 31 run after the
test_mode core reset.

4.2 Next read with the current slot not enabled
-----------------------------------------------

enable_ignored drops slot_enabled from issue_ahead, so next_usable no
longer includes the current slot. issue_enabled and issue_ahead load at
the same edge from the same slot and move together through the compare
and read stages, so the two units differ only in a slot whose
read_enabled is 0. In that slot usable is 0 on every lane, so asm_keep
is 0 at the edge that carries the changed asm_usable. The assembler
reads step_usable only through usable_end, and usable_end reaches the
burst state, the bank write, the descriptor and the counters only
together with appending. appending needs asm_keep, either through a
candidate that opens or through step_keep with an open burst, so
nothing changes. The unit's own assertion, which compares every read
with the prediction made eight cycles before, fails on the mutant in
the latency and windows runs, but mutant runs have assertions off.

4.3 Reset value of the stored keep flags
----------------------------------------

stored_keep is read only into issue_keep, which becomes read_keep, and
read_keep acts only through keep_effective and the tracker update, both
gated by usable. A reset value can therefore matter only for a usable
slot of a group that has not been written since the reset. A usable
slot U is fresh, so the ring's run count is at least D, which is at
least 2. The count is cleared at the first enabled slot S of a run
period, every run period after a reset begins after it because the
reset clears the enabled flag of the ring unit, and the count rises
only at group 0 slots after S. U is therefore at least nine slots after
S. All slots from S to U are enabled, so aligned, and the group rises
by one every cycle. Slot U - 8 has the group of U, lies after S, and
writes the flags of that group at its own N+2, five edges before U
selects them at N-1. This rests only on the run period rule, so it
holds for any release timing, in test_mode and with core_clk stopped.

For both survivors the output stream, raw bus and config_ready were
logged at every edge in the twelve runs and in random seeds 3 to 6. The
traces of each mutant equal those of the unit as written, cycle for
cycle.

5 Bench Repair
==============

With the bench at commit f9b4673 the unit as written failed the check,
in the filter and latency runs, so every mutant counted as caught. The
faults were in the bench and in the link RTL, and were fixed as follows
(commits d48ac6f and 98124a7).

* Timed per-channel writes reached the model twice, from their sender at
  the planned slot and from the port monitor at once, so the filter run's
  split models matched. The monitor now leaves them to the sender.
* The plan of a timed write read the last cfg_clk fall 1 ns after a
  core_clk edge, which can be the time of a fall whose own process has
  not yet run, and the plan was then one cfg_clk cycle early::

      BENCH FAIL at 132970.5 ns: write to 150 not taken at its planned
      edges (landing 10644, planned 10642)

  The plan is now made 10 ps after a cfg_clk fall.
* A test_mode core reset between two edges cleared the link output
  enable, which then waited for a core hold that never came, and the
  configuration stream stalled. In test mode the enable no longer waits
  for the hold (Design Specification, Section 2.2), so the pulse between
  two edges stays in the latency run.

The sign-off mutant u_input.tail[1].u_stage.valid_1 never reset is caught
by that pulse (runs/bench_exact.rst).

6 Open
======

The check covers zsu_keep only, and the sign-off mutant run still draws
nothing inside it. Its catch rate was measured with the bench of this
record's commit.

7 Tried Again
=============

The sign-off command was updated to version 1.6d, so the entry was tried
again. ``signoff run --only mutants`` on commit 3e3fdb6 with a copy of
the configuration that lacks the [[mutants.keep]] entry failed as
before, with no mutant on::

    ERROR mutants      0 of 1 items passed, 870 s
      error run: with no mutant on, run test=workload of gubbio_zsu_tb does
      not pass on the RTL as Yosys reads it: BENCH FAIL at 17706.2 ns:
      header 874c0054, expected channel 0 start 72 length 96 truncated 0

``make flat-select-case`` also still shows the flattened store at offset
zero (stored 00000001, expected 87654321). The entry stays, with its
'tool:' reason. ``make keep-mutants`` on the gated RTL of release 1.1,
whose keep unit gained the threshold, mask and age gates, caught 18 of 20
in 58 s, the same two surviving.
