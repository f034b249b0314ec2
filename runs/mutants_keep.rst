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
about 55 s on four threads. Its bar is the sign-off bar of 85%.

================== ========= =============================
Mutant             Verdict   Run that caught it
================== ========= =============================
neighbour_drop     caught    test=windows
window_edge        caught    test=windows
pre_window_lost    caught    test=windows
pad_32_present     caught    test=windows
usable_ignored     caught    test=windows
fresh_ignored      caught    test=windows
slot_flag_lost     caught    test=config
enable_ignored     survived
stored_keep_reset  survived
mask_ignored       caught    test=filter
threshold_reached  caught    test=random,seed=2
bin_hit_lost       caught    test=windows
group_compare_lost caught    test=windows
age_wraps          caught    test=windows
age_reset_near     survived
bin_end_early      caught    test=windows
mask_data_bit      caught    test=filter
threshold_address  caught    test=windows
tracker_in_halo    caught    test=windows
shift_unsigned     caught    test=windows
================== ========= =============================

17 of 20 are caught. The survivors have not been traced. A stored_keep
reset to all ones is rewritten for every group within eight cycles, before
any read is usable, and may change no output. Pad ages reset to 0 instead
of 63, and a slot_ahead flag taken without slot_enabled, need a test
after a core reset and one with disabled slots. The list
tests/cases/keep_mutants_noop.txt, whose one edit changes nothing, fails
the check with 0 of 1 caught.
