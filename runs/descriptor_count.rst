.. ===========================================================================
.. descriptor_count.rst : the descriptor count in the overflow run
.. ===========================================================================

====================================
Descriptor Count in the Overflow Run
====================================

1 Cause
=======

The assembler reserves a descriptor entry when a burst opens and frees it
when the packer reads the descriptor (Design Specification, Section 8.3).
It keeps the free entries in a 9-bit count, free_entries in
rtl/zsu_assembler.v, updated in each slot by the number of bursts that the
slot opens and by the packer's read in that cycle.

The one-line fault below passed all twelve testbench runs of commit
fa85e67 at the ports of gubbio_zsu, and so every test of CI::

    old: wire [8:0]   free_less2 = free_entries - 9'd2;
    new: wire [8:0]   free_less2 = free_entries + 9'd2;

With it, each slot that opens two bursts raises the count by four against
the entries in use. The bench could not see that:

* The queue ran out only in the overflow run, under hits that keep all
  four channels of every group, so that every slot opened four bursts.
* The overflow run had four slots that open two bursts, all in its exact
  part after the queue had run out and drained. The fault then leaves the
  count 16 high, which no later stimulus reaches.
* No other run came near the end of the queue (the least free count of
  any run was 177 entries), and none had more than 39 slots that the
  fault miscounts (two openings, or three beside a read of the packer)
  between core resets, where 64 would wrap the count.

These figures were read from a copy of the RTL outside the tree with
counters on the update cases, run on fa85e67's bench in the simulator.

2 Change
========

The testbench (tb/gubbio_zsu_tb.sv, task descriptor_count) adds five
stages to the relaxed part of the overflow run, after its existing
exhaustion and before its counter check. Every burst is one sample, so
one header and one data word. A hit on pad p keeps channels p-1 to p+1.

============== ============================================ ============================================
Stage          Stimulus                                     Checks
============== ============================================ ============================================
flowing        40 rows of hits six bins apart, out_ready    800 bursts, 80 slots that open each of 1, 2,
               high; each row opens 1, 2, 3 and 4 bursts    3 and 4 bursts; every burst delivered whole
               in two groups each, rotated over the groups
pairs stall    out_ready low, a prime of 3 bursts, then 25  328 bursts in the planned slots (75 of one,
               rows two bins apart of hits on pads 0, 7,    125 of two, 1 of three); exactly 265
               15, 23 and 31                                delivered
outrun         50 rows of the flowing hits three bins       1,000 bursts; some dropped
               apart, out_ready high
triples stall  a prime of 2, then 12 rows four bins apart   290 bursts (96 slots of three); exactly 265
               of hits on pads 1, 5, ..., 29                delivered
quads stall    the same prime, then 9 rows five bins apart  290 bursts (72 slots of four); exactly 265
               of hits on pads 4g+1 and 4g+2                delivered
============== ============================================ ============================================

Each stall starts from an empty queue. Its 265 bursts are the 256 entries
and nine descriptors that the packer reads on a stalled port: the port
register and the eight words of the output FIFO hold four bursts of two
words and the header of a fifth, and four more descriptors wait in the
packer's queue. Section 9.1 of the specification now states that rule and
the figure, which the RTL's packer (zsu_packer.v, the fetch load of four
and the FIFO credit of eight) gives. The primes place the end of the
queue: group 0's slot finds 2 entries left for its two openings, a slot of
three finds 2 left, and a slot of four finds 3 left. The rows of the
stalls are spaced so that the arbiter has less than one close a cycle to
write, where the model's pending counts stay exact.

``make count-mutants`` (scripts/checks.mk, scripts/count_mutants/) applies
each of the 46 one-line edits of tests/cases/count_mutants.txt to a copy
of the RTL and runs the overflow run on it; each copy must fail and the
copy with no edit must pass. It runs in ``make ci`` and ``make signoff``.

3 Runs
======

The runs below were made in the simulator outside the sign-off command,
except where the sign-off command is named.

RTL as it is, overflow run, on commit ea11fe2 and later::

    overflow: openings of 1 to 4 in 80, 80, 80 and 80 slots, 800 bursts, 0 not delivered whole
    overflow: queue run out by two openings in a slot, 328 bursts, slots opening 1 to 4: 75 125 1 0, 265 delivered
    overflow: openings outrun the output, 1000 bursts, 153 dropped
    overflow: queue run out by three openings in a slot, 290 bursts, slots opening 1 to 4: 0 1 96 0, 265 delivered
    overflow: queue run out by four openings in a slot, 290 bursts, slots opening 1 to 4: 0 1 0 72, 265 delivered
    overflow: 3092 clusters, 325 dropped, 28 truncated
    BENCH PASS

The sign-off command's bench (``signoff run signoff/gubbio_zsu.toml --only
bench``, Verilator) printed the same lines and passed its 16 items. On a
copy of the tree with the fault, the same command failed run test=overflow
(at the first version of the change, commit 0925bad, at a data word of
channel 14).

The instrumented copy counted, in the new overflow run, 185, 228, 197 and
266 slots that open one to four bursts with no read of the packer in the
same cycle, and 79, 83, 82 and 90 with one. At the end of each stall the
last entries fell as planned: a slot of lanes 0 and 1 with 2 free, a slot
of three with 2 free and a slot of four with 3 free, each with no read.

The 46 edits, on the bench before the change (all twelve runs, fa85e67)
and after it (``make count-mutants``, overflow run only):

================================================ ======================== ===================
Edits                                            fa85e67, twelve runs     after, overflow run
================================================ ======================== ===================
the sums free_less1 to free_less4 and free_more1 4 of 11 pass every run   11 of 11 fail
the sum that an update case selects              5 of 9 pass every run    9 of 9 fail
the value where too few entries are free         11 of 12 pass every run  12 of 12 fail
(``: 9'd0`` and ``: 9'd1``)
the thresholds free_at_least                     6 of 8 pass every run    8 of 8 fail
the ranks of the openings                        3 of 3 pass every run    3 of 3 fail
the reset value, 255 and 257                     1 of 2 passes every run  2 of 2 fail
an update with no opening and no read            0 of 1                   1 of 1 fails
all                                              30 of 46 pass every run  46 of 46 fail
================================================ ======================== ===================

The fa85e67 column was taken with the twelve runs of that commit's bench
on each edited copy, outside the tree; the other with ``make
count-mutants`` on commit c5f05b9.

Each new check was seen to fail on a bad input, with the error limit
lifted in a copy of the bench where a first failure would stop it:

* 265 exactly, from below: reset value 255, 264 delivered in each stall.
* 265 exactly, from above: reset value 257, 266 delivered in each stall.
* the flowing stage: the free_less2 fault, 160 bursts lost.
* the stimulus checks: a copy of the bench with one pad of a flowing row
  moved (80, 80, 90 and 70 slots), and one with the pairs stall's prime on
  pad 8 (76 slots of one, 126 of two).
* the outrun check: a copy with its rows six bins apart, 0 dropped.
* ``make count-mutants`` on tests/cases/count_mutants_noop.txt, whose edit
  changes nothing: count mutants FAILED, 0 of 1 edits fail.

4 Not Covered
=============

* No slot in the bench finds fewer entries than its openings but more than
  none in the same cycle as a read of the packer, so which of its bursts
  then open is not checked. An entry that the read frees is free for
  opens from the next cycle (Interface Specification, Section 4). The
  edits with thresholds one lower (free_at_least[2] and [3]) would take
  it, and count it consistently there; they fail through the slot without
  a read.
* The relaxed part judges each channel's delivered bursts against its
  clusters and the counters against the drops, not which burst of a slot
  was dropped where the queue ran out.
* The exact figure of 265 rests on the packer's read rule of Section 9.1.
  A change of its queue or FIFO depth fails the stalls until the bench
  follows it.

5 Sign-off
==========

On a clean checkout of commit c5f05b9 with an empty build folder, ``make
signoff`` (without ``--record``) rebuilt the block from the RTL to GDS,
wrote the views, ran both configurations and the own checks. Excerpts of
its step list and of the sign-off command's output::

    PASS  layout to GDS                  158 s
    PASS  hand-off views                  26 s
    PASS  sign-off at 80 MHz             954 s
    PASS  sign-off at 100 MHz           1044 s
    PASS  count mutants                   54 s
    FAIL  closure targets                275 s
    SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults
    PASS  bench        16 of 16 items passed
            note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
    PASS  record       18 of 18 items passed

Every other step of the list passed. The closure step fails on the RC
correlation target alone (median 8.4%, 90th percentile 22.4%, against 5%
and 15%), as at release 2.0.1 (signoff/pending). The record checks found
the figures of runs/signoff.csv within 2%, and setup (+2.733 and +0.233
ns), hold (+0.125 ns), power, cell area and wire length came out equal to
them, so the layout is release 2.0.1's.

The figures that the testbench moves, against release 2.0.1's sign-off
runs:

=================================== ====================== ======================
Figure                              Release 2.0.1          c5f05b9
=================================== ====================== ======================
line coverage                       99.9%                  99.9% (964 of 965)
branch coverage                     98.1%                  99.8% (418 of 419)
mutants, 80 MHz                     28 of 30               29 of 30
mutants, 100 MHz                    27 of 30               27 of 30
control mutants, both grades        20 of 20               20 of 20
bench runs, sign-off run            45 s (80), 53 s (100)  65 s at both
=================================== ====================== ======================

The one line and branch left uncovered is the default of the count's
update case in zsu_assembler.v, which no slot reaches, since a slot opens
at most four bursts. At 80 MHz the one surviving mutant is bank_wr_en
never reset (runs/bench_exact.rst); at 100 MHz the survivors are
act_zero_stage and bank_wr_en never reset and zsu_keep's group 1 gate
enable without lane 3, as at release 2.0.1. The release 2.0.1 figures
were taken on another machine. Run alone on this machine, the bench of
fa85e67 took 51 s and that of c5f05b9 46 s, the overflow run 0.33 s and
0.46 s of them.
