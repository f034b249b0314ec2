.. ===========================================================================
.. release_notes.rst : Gubbio-ZSU releases 2.0.1 to 1.0
.. ===========================================================================

=========================
Gubbio-ZSU Release Notes
=========================

1 Release 2.0.1
===============

1.1 Release
-----------

Release 2.0.1 of ``gubbio_zsu`` is commit 3e97d5f, a corrected
build of release 2.0 with the same ports, registers, latencies and grades.
REVISION still reads 0x0200, since it holds the major and minor numbers
only. One layout, built at core_clk 10.0 ns, is signed off at 100 MHz
(signoff/gubbio_zsu_100.toml) and at 80 MHz (signoff/gubbio_zsu.toml).

1.2 Verdicts
------------

On a clean clone of commit 89dcf3c with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` built the block from the RTL to GDS,
wrote the views and ran both record runs, which closed with ``SIGNOFF
PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults,
record`` and ``SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable:
frozen, levels, faults, record``. The release runs on the same build
closed with ``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults`` and ``SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults``, with the
clone checked out at 3e97d5f, which changes no input of the layout. Of the project's own checks, the closure
step fails on the RC correlation target (signoff/pending), and every
other step passes (runs/release_2_0_1.rst).

1.3 Changes
-----------

* Every baseline register bl[c] returns to 0 at the edge at which the
  internal run enable rises, with the load of the active copies (Design
  Specification, Sections 7 and 10.4). In release 2.0 a channel whose
  baseline lay below its samples by more than the threshold, after a
  lower pedestal or after following an undershoot, stayed kept with its
  halo until a core reset, even across a clear and set of CTRL[0].
* Hold across the configuration FIFO crossing is waived in func only, and
  timed and met in capture and shift at both corners. In release 2.0 the
  common constraints waived it in every mode, while in a capture pulse
  the cfg_clk flip-flops launch before the core_clk flip-flops sample,
  and the core_clk flip-flops at the crossing could take the new value
  where patterns expect the old one. The layout puts delay cells on the write
  pointer bits and on the FIFO word paths into the parser's decode
  registers (integration notes, Section 7).
* The testbench's windows run ends with two restart cases, a channel
  kept by a baseline below its samples after a lower pedestal and after
  an undershoot, which fail on release 2.0's RTL.
* Documents give the run enable, the active copies and several
  latencies in core_clk edges, and state what a core reset leaves at
  the ports.

The figures of the sign-off command are listed below against release
2.0. Power is at the bench's workload and the typical corner.

=============================== ============ ============ ============ ============
Figure                          2.0, 80 MHz  2.0, 100 MHz 2.0.1, 80    2.0.1, 100
=============================== ============ ============ ============ ============
Standard-cell power             51.89 mW     64.52 mW     51.54 mW     64.09 mW
Cell area (um²)                 682,124      same layout  684,116      same layout
Setup slack, ss                 +3.235 ns    +0.735 ns    +2.733 ns    +0.233 ns
Hold slack, ff                  +0.105 ns    +0.105 ns    +0.125 ns    +0.125 ns
Clock pin slew, typical         117.0 ps     117.0 ps     136.4 ps     136.4 ps
Static IR drop                  0.19%        0.21%        0.19%        0.21%
Synthesized cells               35,560       35,560       35,643       35,643
=============================== ============ ============ ============ ============

1.4 Known Limitations
---------------------

* The RC correlation target of the closure step is missed, as in every
  release (signoff/pending).
* The worst setup path at 100 MHz is the FIFO read into the parser's
  decode registers, +0.233 ns at ss, because the capture hold delay
  cells stand on it (+0.735 ns at release 2.0, on other paths).
* The port registers stand within 0.214 ns of the mean arrival in func,
  against 0.116 ns in the base of release 2.0.
* The sign-off command's mutant figure at 100 MHz is 27 of 30, with the
  zsu_keep survivor that make keep-check catches.
* The bench's twelve runs take 45 s (12.5 ns) and 53 s (10 ns) against
  the plan's 40 s.
* The SRAM timing, power and IR figures rest on typical-only views.

2 Release 2.0
=============

2.1 Release
-----------

Release 2.0 of ``gubbio_zsu`` is commit b857c3c. It has release 1.3's
function in the RTL (a clearing write of DROPPED, TRUNCATED, FRAMING or
BADOP counts the events of its own cycle), reads REVISION 0x0200, and
lays new base layers with 49 spare groups on the frozen 1,632.76 x
1,956.64 um die. One layout, built at core_clk 10.0 ns, is signed off at
a new 100 MHz speed grade (signoff/gubbio_zsu_100.toml) and at the
specification's 80 MHz (signoff/gubbio_zsu.toml). Every port, register
cycle and latency is release 1.3's, and the port budgets stay in
nanoseconds. The block holds 35,560 synthesized cells against 36,033 at
the base of release 2.0.

2.2 Verdicts
------------

``make signoff SIGNOFF_FLAGS="--record --release"`` on a clean clone of
that commit with an empty build folder built the layout and the views,
and the sign-off runs were then made on that build by hand, first with
``--record`` and then with ``--release`` (runs/release_2_0.rst, Section
1). The record runs closed with ``SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record`` and ``SIGNOFF PASS gubbio_zsu_100: 30 passed; not applicable: frozen, levels, faults, record``. The release runs closed with ``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults`` and ``SIGNOFF PASS gubbio_zsu_100: 31 passed; not applicable: frozen, levels, faults``. Of the project's own checks,
11 of the 12 steps of make signoff passed; the closure step failed on the RC correlation target and on the tree stage's hold row of the margin table, both in signoff/pending.

2.3 Changes
-----------

The RTL changes for speed keep the cycle of every port and register
(Design Specification, Section 21.4):

* The packer's channel gates open on burst_active and the match of
  burst_channel, with the reset term, and data_issue selects load or
  hold at the pointers' data inputs.
* The raw bus stage 1 loads its data in every cycle, and stage 2 takes
  the registered valid as its enable.
* The tail stage keeps its products in carry-save form through cycles 1
  and 2, with one carry-propagate adder in cycle 3.
* The output registers take out_ready in their last gate, with the head
  entry selected by fifo_head alone.
* The descriptor arbiter keeps the lane mask of the head entry in a
  register (head_mask) and selects the lane entry by the one-hot lowest
  lane.

The constraints and the flow changed as follows:

* The sign-off constraints are one set, with core_period 12.5 or 10.0 ns.
  The layout constraints keep the test controls' legs and the reset bound
  in their own clock and end the bound at the reset synchronizers.
* The layout is built at 10.0 ns. Gated clock nets are weighted in
  global placement, which holds each gate's registers together and took
  the core_clk tree from 2,942 buffers in the base to 1,792 in the final trees.
* The margin table holds a setup and a hold margin for each repair, from
  the measured movement to sign-off. Every hold step keeps 0.80 ns of
  setup slack, and two delay cells stand before the link reset
  synchronizer.

The figures of the sign-off command are listed below against the base of
release 2.0 and release 1.2. Power is at the bench's workload and the
typical corner.

=============================== ============ ============ ============ ============
Figure                          Release 1.2  2.0 base     2.0, 80 MHz  2.0, 100 MHz
=============================== ============ ============ ============ ============
Standard-cell power             52.33 mW     54.38 mW     51.89 mW     64.52 mW
Cell area (um²)                 676,822      683,531      682,124      same layout
Setup slack, ss                 +0.318 ns    +0.900 ns    +3.235 ns    +0.735 ns
Hold slack, ff                  +0.097 ns    +0.075 ns    +0.105 ns    +0.105 ns
Clock pin slew, typical         121 ps       147 ps       117.0 ps     117.0 ps
Static IR drop                  0.19%        0.19%        0.19%        0.21%
Synthesized cells               35,796       36,033       35,560       35,560
=============================== ============ ============ ============ ============

2.4 Known Limitations
---------------------

* The RC correlation target of the closure step is missed, as in every
  release (signoff/pending).
* The tree stage's hold row of the margin table (0.11 ns) stays under
  the movement measured on the release build (0.213 ns at an ADC port
  register); tables written from one build's movement missed on the next
  (signoff/pending).
* The port registers stand within 0.19 ns of the mean arrival in func,
  against 0.12 ns in the base; the core_clk tree reaches 12 levels.
* Global route ends a few tracks over the adjusted capacity on a few gcell
  edges, all with free physical tracks; detailed routing is clean.
* The sign-off command's mutant figure at 100 MHz is 27 of 30: one
  mutant of zsu_keep survives the locked bench at 10 ns, which
  make keep-check catches.
* The bench's twelve runs take 114 s (12.5 ns) and 112 s (10 ns) against
  the plan's 40 s.
* The SRAM timing, power and IR figures rest on typical-only views.

3 Release 1.3
=============

3.1 Release
-----------

Release 1.3 of ``gubbio_zsu`` is commit 288f7b0, a metal revision of
release 1.2. A write to DROPPED, TRUNCATED, FRAMING or BADOP now clears
the counter and counts the events of its own cycle, so that after the
write the counter reads the number of those events (Interface
Specification of release 1.3, Sections 2.2 and 4), and REVISION reads
0x0103. The change is made in mcon, met1 to met4 and their vias alone,
on 38 spare cells of release 1.2's base layers and one revision tie; the
cells, their places, the clock tree, the pins, li1 and below, via4 and
the met5 grid are release 1.2's.

3.2 Verdicts
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder built and signed off release 1.2 (``SIGNOFF PASS gubbio_zsu: 30 passed; not applicable: frozen, levels, faults, record``) and then
release 1.3 on its database (``SIGNOFF PASS gubbio_zsu_eco: 31 passed; not applicable: levels, faults, record``). ``signoff run
signoff/gubbio_zsu_eco.toml --release`` on that build closed with
``SIGNOFF PASS gubbio_zsu_eco: 32 passed; not applicable: levels, faults``. Of the project's own checks, all passed but the RC correlation target of the closure step, as in releases 1.0 to 1.2 (22 of 23 steps of make signoff).

3.3 Changes
-----------

The figures of the sign-off command are listed below against release
1.2. Power is at the bench's workload and the typical corner.

=============================== ============ ============
Figure                          Release 1.2  Release 1.3
=============================== ============ ============
Standard-cell power             52.33 mW     52.34 mW
Cell area                       676,822 um²  676,822 um²
Setup slack, ss                 +0.318 ns    +0.317 ns
Hold slack, ff                  +0.097 ns    +0.097 ns
Wire length                     2,533,155 um 2,539,417 um
Cells added, removed, moved,    -            0, 0, 0, 0
resized
Nets rerouted                   -            67
=============================== ============ ============

* DROPPED and TRUNCATED read the number of drops or truncations of the
  write's cycle after a clearing write, up to four; FRAMING reads 1 after
  a write that meets a framing error. BADOP makes the same change, but a
  bad opcode cannot arrive in the cycle of a write to BADOP.
* REVISION reads 0x0103.
* The timing models of release 1.3 (views/release_1_3/) differ from
  release 1.2's in the register paths that the revision changed; the
  abstract is the same.

3.4 Known Limitations
---------------------

* The limitations of release 1.2 below still hold: the cell area of the
  base layers, the RC correlation target and the bench's run time.
* The bench cannot show BADOP's new outcome, as the case cannot arise at
  the ports.
* The new wires of release 1.3 meet the slew limit with thin margins, and
  few spare cells are left near the register block for a later revision
  (runs/metal_revision.rst).

4 Release 1.2
=============

4.1 Release
-----------

Release 1.2 of ``gubbio_zsu`` is commit 210894d. It keeps the function,
the clock, the port budgets and the frozen 1,632.76 x 1,956.64 um die of
release 1.1, and lays new base layers that carry 48 spare groups and a
REVISION register for later changes in metal only. The block holds
35,796 synthesized cells, 332 of them clock gates and 672 of them spare
cells, and seven SRAM macros.

4.2 Verdicts
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder closed with ``SIGNOFF PASS gubbio_zsu: 30 passed``, and
ten of the project's eleven own checks passed, the RC correlation target
being missed. ``signoff run signoff/gubbio_zsu.toml --release`` on that build
closed with ``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults``.

4.3 Changes
-----------

The changes and their effect on the sign-off command's figures are listed
below. Power is at the bench's workload and the typical corner.

=============================== ============ ============
Figure                          Release 1.1  Release 1.2
=============================== ============ ============
Standard-cell power             52.48 mW     52.33 mW
Cell area                       665,145 um²  676,822 um²
Synthesized cells               35,244       35,796
Clock gates                     284          332
Hold cells                      378          1,079
Setup slack, ss                 +0.889 ns    +0.318 ns
Hold slack, ff                  +0.047 ns    +0.097 ns
Mean core_clk insertion, ss     3.845 ns     4.066 ns
Port skew                       0.274 ns     0.309 ns
=============================== ============ ============

* REVISION (0x006) reads 0x0102. Each bit comes from a tie cell of its
  own beside the register read multiplexer (Interface Specification,
  Section 2.2; Design Specification, Section 19.1).
* 48 spare groups of 14 kit cells (two flip-flops with reset behind a
  gate of their own on the scan chains, NAND2, NOR2, inverters, MUX2,
  AND-OR-invert, XNOR2, a buffer and a tie cell) lie within 150 um of
  every cell, with met1 and met2 kept clear over their free outputs. The
  scan chains grow by 96 flip-flops (integration notes, Section 9).
* The hold margins of the tree, global-route and routed-block repairs
  are read from a margin table, at 0.11, 0.13 and 0.07 ns.
* The keep unit writes its flags by mask and shift, and the sign-off
  command's mutants now reach it.
* The mean insertion delay of core_clk rose, so a chip balanced to the
  1.1 views must be balanced again to the 1.2 views (integration notes,
  Section 3).

4.4 Known Limitations
---------------------

* Cell area is 676,822 um² against the release's target of at most
  675,000 um².
* The RC correlation target of the global route's estimate is missed, so
  the block is not signed off against it.
* The twelve bench runs take 92 s together in the sign-off command's
  simulator on a shared machine, against the plan's 40 s.
* No metal revision had been made on these base layers at release 1.2;
  release 1.3 is the first.
* The other limitations of releases 1.1 and 1.0 below still hold.

5 Release 1.1
=============

5.1 Release
-----------

Release 1.1 of ``gubbio_zsu`` is commit f6a5baf. It keeps the function,
the locked testbench, the clock, the port budgets and the frozen
1,632.76 x 1,956.64 um die of release 1.0, and draws 25% less
standard-cell power in 7% less cell area. The block holds 35,244
synthesized cells, 284 of them clock gates, and seven SRAM macros.

5.2 Verdicts
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder closed with ``SIGNOFF PASS gubbio_zsu: 30 passed``, and
ten of the project's eleven own checks passed, the RC correlation target
being missed. ``signoff run signoff/gubbio_zsu.toml --release`` on that
build closed with ``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults``.

5.3 Changes
-----------

The changes and their effect on the sign-off command's figures are listed
below. Power is at the bench's workload and the typical corner.

=============================== ============ ============
Figure                          Release 1.0  Release 1.1
=============================== ============ ============
Standard-cell power             70.18 mW     52.48 mW
Registers                       36.18 mW     24.21 mW
Clock tree and gates            21.11 mW     15.74 mW
Combinational cells             12.90 mW     12.53 mW
Cell area                       716,702 um²  665,145 um²
Synthesized cells               39,687       35,244
Clock gates                     32           284
Hold buffers                    3,750        378
Setup slack, ss                 +0.648 ns    +0.889 ns
Hold slack, ff                  +0.098 ns    +0.047 ns
Mean core_clk insertion, ss     4.270 ns     3.845 ns
Port skew                       0.215 ns     0.274 ns
=============================== ============ ============

* Register groups that load once per configuration write or once per
  entry are clocked through their own clock gates (Design Specification,
  Section 2.4). Gates of registers with a reset also open during reset.
* Hold repair mends only endpoints that miss its margin, with the kit's
  hold cells, at margins taken from the measured slack movement.
* core_clk's clock leaves gather registers over 90 um in place of 45 um.
* scan_en's tree starts with two delay cells that repair may not remove.
* The mean insertion delay of core_clk fell, so a chip balanced to the
  1.0 views must be balanced again to the 1.1 views (integration notes,
  Section 3).
* The integration notes give the power by part and state how the SRAMs
  are counted.

5.4 Known Limitations
---------------------

* The RC correlation target of the global route's estimate is missed, so
  the block is not signed off against it.
* The starting utilization on the frozen outline is 44.5%, under the 46%
  that sized it, because the netlist shrank while the outline stayed.
* The twelve bench runs take 60.3 s together in the sign-off command's
  simulator, against the plan's 40 s (22.4 s for release 1.0's RTL on the
  same machine), because each new clock gate is a latch with a clock of
  its own there.
* The other limitations of release 1.0 below still hold.

6 Release 1.0
=============

6.1 Release
-----------

Release 1.0 of ``gubbio_zsu`` is commit 91dc8e2. It holds the full-size
zero-suppression block of 32 channels on sky130hd, 39,687 synthesized
cells and seven SRAM macros on the frozen 1,632.76 x 1,956.64 um die, with
its RTL, testbench, constraints, layout scripts, sign-off configuration
and hand-off views. The deliverables and their make targets are listed
in the Gubbio-ZSU Hand-off List.

6.2 Verdicts
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder closed with ``SIGNOFF PASS gubbio_zsu: 30 passed``, and ten
of the project's eleven own checks passed. ``signoff run
signoff/gubbio_zsu.toml --release`` on that build closed with
``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults``.

6.3 Changes Since the Last Sign-off
-----------------------------------

* The configuration port keeps running through a core reset. config_ready
  changes only at cfg_clk edges, except when cfg_rst_n is asserted, and
  the words that a core reset may lose are bounded in the Design
  Specification, Section 2.2.
* scan_en is timed in capture mode, setup and hold.
* Global routing ends with no overflow, and every SRAM address driver
  stands within 30 um of its pin.
* The hand-off abstract and timing models are committed in views/ and
  checked in a small top and against the block's own timing.

6.4 Known Limitations
---------------------

* The RC correlation target of the global route's estimate is missed
  (7.6% median, 19.9% at the 90th percentile, against 5% and 15%), so the
  block is not signed off against it.
* SRAM timing, power and IR-drop figures rest on typical-only views and
  are estimates. The sign-off DRC did not check density.
* In test mode, cfg_rst_n must span a rising core_clk edge, and test_mode
  may change only while core_rst_n is asserted.
* The bench does not drive FRAMING to saturation. Three mutants of the
  design and two of the keep unit's own check survive, each with a cycle
  argument that no port sees it. The sign-off command draws no mutant
  inside the keep unit, for a reason of its own reading of the RTL.
* The timing models carry the functional mode only, and leave out the
  exceptions listed in the integration notes, Section 8.4.
