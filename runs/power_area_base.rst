.. ===========================================================================
.. power_area_base.rst : power and area of the release 2.0 base
.. ===========================================================================

======================================
Power and Area of the Release 2.0 Base
======================================

1 Cause
=======

The base of release 2.0 (commit 40d38da, sign-off run of a clean clone)
draws 54.38 mW of standard-cell power and covers 683,531 um² of cells,
against 52.33 mW and 676,822 um² at release 1.2. The targets are 0.5% of
release 1.2's figures, at most 52.59 mW and 680,206 um², so both are
missed. Release 1.2 was built again from commit 210894d on the same
machine and tools for a cell-by-cell comparison, and its figures came out
equal to its record (676,821.6 um², 52.33 mW).

The power that grew is in the clock tree. Sign-off's own groups read
17.18 mW of clock (tree and gates) against 15.79 mW, 24.21 mW of
registers against 24.13 mW and 12.99 mW of combinational cells against
12.41 mW. The tree holds 2,942 buffers against 2,432, 9 to 13 levels deep
against 8 to 10, and 146 of its inner buffers drive a single load,
against 24 at release 1.2. Those are the delay buffers with which the
tree builder balances its shallow branches against its deepest ones.

The deepest branches are those of the eight assembler group gates
(u_assembler.group[g].u_gate), 220 registers each. The global placement of
the base put 20 of the 80 accumulator registers of every group, bits 40
to 59, in the 53 um row strip between u_ring1 and u_bank2 beside the
SRAM's data pins, several hundred um from the rest of their group. The figures
of the two placements are listed below.

================================================ ================= ===================
Figure (final databases)                         Release 1.2       2.0 base
================================================ ================= ===================
width x height of a group's registers (um)       180-254 x 949-968 858-884 x 1199-1246
assembler group gates to the median of their     under 100         130 to 681
registers (um)
buffers under the eight group gates              415               596
buffers under all clock gates                    1,694             1,803
free-running leaves, registers a leaf            577, 10.6         782, 7.9
tree depth (levels)                              8 to 10           9 to 13
inner tree buffers with one load                 24                146
================================================ ================= ===================

The RTL of the two releases differs only in the folded counter logic of
u_regs and the 49th spare group, and the global placement settings are the
same, so the placements differ by the placer's response to a small change
of the netlist, not by a setting. No placement setting, blockage or region
steers the assembler registers in either release.

The cell area grew in the repairs. The parts of the cell area are listed
below, in um², counted as sign-off counts cell_area_um2.

===================================== ========== ========== ========
Part                                  1.2        2.0 base   Change
===================================== ========== ========== ========
repair buffers                        76,825     80,413     +3,589
synthesized logic after repair        159,496    161,997    +2,501
registers (resized by the repair)     383,105    383,936    +831
clock tree buffers                    26,674     27,395     +721
scan enable tree                      1,639      1,859      +220
clock gates                           5,552      5,698      +146
spare cells                           6,787      6,928      +141
restructured cells (remap)            7,539      6,436      -1,102
hold cells                            4,193      4,084      -109
port buffers, macro drivers, diodes   5,014      4,785      -229
total                                 676,822    683,531    +6,709
===================================== ========== ========== ========

Synthesis gives 36,033 cells and 462,969 um² against 35,796 and
461,983 um², of which the 49th spare group is 14 cells and 141 um².

2 Shares of the Planned Changes
===============================

The counter change of release 1.3, now in the RTL of u_regs, takes 45 um²
(6,255 against 6,210 um² for the 211 cells of u_regs) and 0.0005 mW
(0.7335 against 0.7330 mW) on the workload, which makes no clearing write
while events arrive. The 49th spare group, at the register block, takes
141 um² and 0.0022 mW, all of it in its gate. Together they account for
186 um² of the 6,709 um² and under 0.01 mW of the 2.05 mW.

3 Attempts
==========

Three layouts were made toward the power and area targets. The first two
start from the base's placed database with the clock tree stage changed,
and were timed and measured by the sign-off command (``signoff run --only
power`` and ``--only power,slack``); the third changes the floorplan. The
earlier layouts of the base (runs/setup_slack.rst and the gate-aware scan
order of flow/scan_stitch.tcl) aimed at setup slack and hold cells. The
figures of the first two are listed below with the power classes of
sign-off's per-instance table, in mW.

================================ ======== ======== =========== ===========
Figure                           1.2      2.0 base leaf span   gates at
                                                   120 um      registers
================================ ======== ======== =========== ===========
leaf buffers                     11.21    10.52    11.59       12.11
inner tree buffers               3.82     5.89     4.07        4.06
clock gates                      0.76     0.77     0.76        0.76
registers                        24.13    24.21    24.22       24.20
repair and port buffers          7.25     7.77     7.80        7.65
hold cells                       0.08     0.16     0.18        0.19
other logic                      5.08     5.06     5.07        5.05
standard-cell power              52.33    54.38    53.68       54.02
clock buffers                    2,432    2,942    2,471       2,736
tree depth (levels)              8-10     9-13     10-13       10-15
cell area (um²)                  676,822  683,531  691,523     686,476
setup slack at ss (ns)           +0.318   +0.900   +0.56       +0.314
                                                   (flow)
================================ ======== ======== =========== ===========

Leaf span 120 um. core_clk's leaves may gather registers over 120 um in
place of 90 um (flow/cts.tcl). The tree came back to release 1.2's shape,
1,980 leaves and 2,471 buffers, and power fell by 0.70 mW. The larger
leaves needed larger buffers (593 clkbuf_8 leaves against 137) for the
leaf slew limit, the mean insertion delay grew by about 0.9 ns, the flow's
worst setup slack fell from +0.81 to +0.56 ns, and the repair added
5,600 um² of buffers. Sign-off timing was not run on it.

Gates at their registers. Before the trees are built, each clock gate
moves to the register nearest the median of its registers, so that no
branch starts with a trunk from a distant gate. 284 gates moved. The tree
took 2,736 buffers, but grew deeper (10 to 15 levels) because the gates'
own clock pins now sat far from the tree's trunk, and its area grew by
2,800 um². Power fell by 0.36 mW. Setup slack at sign-off fell to
+0.314 ns, on the tail filter's multiply of u_input.tail[0] (pole_high_2
to pole_product_3), whose registers lie behind moved gates. That path was
not traced further.

Assembler registers in the centre channel. The floorplan stage put the
1,768 registers and gates of the eight assembler groups into a group with
an inclusive region over the centre channel, from the bottom of u_bank2
to the top of the macro columns, where release 1.2's placement had them.
The placer took the region's box out of the area of all other cells (81%
utilization against 61%) and still spread the group's registers from
x = 10 to 1,612 um. The tree took 2,577 buffers, but the global route
ended with congestion (10.3% of the die over what detailed routing can
fill, 4.87 m of wire against 2.73 m) and the flow stopped there, so no
power or area was measured.

Before the third layout, timing-driven global placement was run without
its register spreading, to see whether that step had moved the
assembler registers; the placement came out the same, byte for byte.

None of the trials meets the power target, the first two miss the area
target by more than the base and lose setup slack, and the third does not
route, so the flow stays as it was. The trial changes are not kept.

4 Result
========

The power and area targets stay missed, at 54.38 mW (+3.9%) and
683,531 um² (+1.0%), the best figures of the base that meets its setup
target. The cause is the global placement of the assembler group
registers, which is not steered, and the deeper tree and larger repair
that follow from it. A region for them was tried and did not hold them
(Section 3). A fix that the placer follows, such as placement blockages
over the row strips beside the SRAM pins or fixed places for the group
registers, was not tried, and would have to be judged on timing and
routing as well. Even a tree like release 1.2's would leave the base
about 0.4 mW over its target, in the repairs' buffers and hold cells.

5 Not Checked
=============

The first two trials were measured only for power, and the gate trial
for setup and hold slack; no other sign-off check ran on them. The region
trial stopped at global route. Their builds are not
kept. Cell positions and trees were read on the final databases with the
router's database commands, in sessions whose scripts are not part of
the project.
