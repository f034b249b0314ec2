.. ===========================================================================
.. integration.rst : notes for placing gubbio_zsu in the chip
.. ===========================================================================

==============================
Gubbio-ZSU Integration Notes
==============================

1 Block
=======

Gubbio-ZSU is delivered as one hard block, ``gubbio_zsu``, on sky130hd. It
measures 1,632.76 by 1,956.64 um and holds about 54,000 placed standard
cells and seven SRAM macros. Signals use li1 to met4 inside the outline
and met5 carries the supplies, so no chip signal is routed across the
block. The function, the ports and the registers are given in the
Gubbio-ZSU Design Specification and the Gubbio-ZSU Interface
Specification. The sign-off command passes on release 2.0.1 at both
grades, but one of the project's own targets is missed (the RC
correlation of the global route's estimate), so the block is not signed
off against it. The SRAM
macros have typical timing views only, so every timing, power and drop
figure that involves them is an estimate.

2 Pins
======

Every signal pin lies on the edge that faces the unit it talks to. The
edges are listed below. The span of each group along its edge is given in
Section 14.3 of the Design Specification.

===== ===== ============================================= ======================
Edge  Layer Ports                                         Faces
===== ===== ============================================= ======================
south met2  adc_data, adc_valid, adc_first, raw_in_data,  ADC array, link
            raw_in_valid, core_clk, core_rst_n            block's raw bus
north met2  out_data, out_valid, out_ready, raw_out_data, link block
            raw_out_valid
west  met3  config_data, config_valid, config_ready,      downlink decoder, test
            cfg_clk, cfg_rst_n, scan_in, scan_out,        controller
            scan_en, test_mode
top   met5  VDD, VSS                                      chip power grid
===== ===== ============================================= ======================

The raw bus is split at both edges. Bits 31 to 0 sit at the west end of
the south and north edges, and bits 63 to 32 with the valid bit at the
east end, so the link block's raw bus enters and leaves in two halves
80 um wide.

3 Clocks
========

The clocks are listed below.

======== ===== ======================== ===== ================
Clock    Pin   Functional               Test  Source
======== ===== ======================== ===== ================
core_clk south 12.5 ns (80 MHz) or      40 ns chip clock
               10.0 ns (100 MHz grade)
cfg_clk  west  25 ns (40 MHz)           40 ns downlink decoder
======== ===== ======================== ===== ================

One layout serves both grades. It is built at 10.0 ns and signed off at
both periods, and its views are the same for both.

The two clocks are asynchronous in functional operation, and the block
needs no phase relation between them. Its only crossing is the
configuration FIFO inside the block. In both test modes the tester drives
both clocks at 25 MHz in phase, and hold across the crossing is timed and
met there at both corners (Section 7). The clock trees are built inside the
block, and the port budgets of Section 5 count from the mean clock arrival
at the port registers, so the chip must add the block's insertion delay,
which the timing models carry. The insertion delays from each clock pin
to the registers are listed below, from the project's clock figures on
the routed block of release 2.0.1, with OpenRCX and the kit's rules (make
closure-clocks).

======== ======= ====== ========= ========= ========= =============
Clock    Corner  Sinks  Min (ns)  Mean (ns) Max (ns)  Port skew (ns)
======== ======= ====== ========= ========= ========= =============
core_clk slow    13,650 3.628     3.869     4.049     0.213
core_clk fast    13,650 1.319     1.418     1.470     0.068
cfg_clk  slow    158    1.170     1.193     1.242     0.049
cfg_clk  fast    158    0.429     0.443     0.461     0.018
======== ======= ====== ========= ========= ========= =============

Release 2.0 had 4.379 ns (slow) and 1.604 ns (fast) of mean core_clk
insertion, the base of release 2.0 4.203 ns and 1.528 ns, release 1.2 had 4.066 ns (slow) and 1.621 ns (fast), release 1.1 3.845 ns and 1.519 ns, and release 1.0 4.270 ns
and 1.684 ns. Each release's layout
builds its own tree, so a chip balanced to one release's views must be
balanced again to the next one's.

To balance a chip register that talks to a port register, its clock
should arrive at the block's mean insertion delay of its corner.

4 Resets
========

core_rst_n and cfg_rst_n are active low and asserted asynchronously. Each
is released through a reset synchronizer on its own clock inside the
block, so the chip may assert and release them at any time, but must
drive them free of glitches. In the test modes the synchronizers are bypassed and the tester
drives both resets directly, with the 10 ns budget of Section 5.
cfg_rst_n must then stay low across a rising core_clk edge, so that the
configuration link sees it.

A core reset alone clears the datapath and the registers, holds out_valid
and raw_out_valid low and ignores adc_valid and raw_in_valid. The
configuration port goes on accepting words while the FIFO has room, and
config_ready changes only at cfg_clk edges. Words that the block had taken
from the FIFO in the last cycles before it saw the reset are lost with
their packets, and every other word is executed in order after the reset,
as the Design Specification, Section 2.2, bounds. A configuration reset
alone resets the link and leaves the datapath and the register values as
they were. After a configuration reset config_ready rises within eight
cfg_clk cycles, and the Interface Specification, Section 5, gives each
port's behaviour at reset.

The downlink decoder resets its own packet state with cfg_rst_n, so that
the first word that it offers after the reset is the first word of a
packet. It clears that state asynchronously, or the chip holds cfg_rst_n
low across two rising cfg_clk edges. The decoder keeps its packet state
through a core reset. Either reset may be asserted at any time, also
during a register write and in mid-packet, and the two may overlap.

5 Ports
=======

The port budgets below are the time outside the block, as input or
output delay against the named clock. Every input is taken as driven by
sky130_fd_sc_hd__buf_4 and every output as loaded with 20 fF.

======================================= ======== ============= =============
Ports                                   Clock    Input delay   Output delay
======================================= ======== ============= =============
adc_data, adc_valid, adc_first          core_clk 5.0 ns
raw_in_data, raw_in_valid               core_clk 6.25 ns
out_ready                               core_clk 5.6 ns
out_data, out_valid                     core_clk               5.6 ns
raw_out_data, raw_out_valid             core_clk               6.25 ns
config_data, config_valid, config_ready cfg_clk  10 ns         10 ns
scan_in, scan_out, functional mode      both     25% of period 25% of period
every port, capture and shift           both     10 ns of 40   10 ns of 40
scan_en, capture                        core_clk 10 ns of 40
======================================= ======== ============= =============

The budgets are the same at both grades. The slack that the layout of
release 2.0.1 leaves on each port path in func at 10.0 ns, at ss for
setup and ff for hold, from the sign-off command, is listed below. At 12.5 ns each
setup slack of a core_clk port is 2.5 ns larger and hold is the same.

================= ============= ============
Ports             Setup (ns)    Hold (ns)
================= ============= ============
adc_data          +1.865        +0.136
adc_valid         +1.906        +0.374
adc_first         +1.909        +0.375
raw_in_data       +0.675        +0.126
raw_in_valid      +1.303        +0.144
out_ready         +0.934        +0.233
out_data          +2.429        +0.348
out_valid         +2.321        +0.441
raw_out_data      +1.493        +0.351
raw_out_valid     +1.897        +0.373
config_data       +12.526       +0.148
config_valid      +12.948       +0.235
config_ready      +12.666       +0.500
================= ============= ============

scan_en is timed in capture mode only, for setup and hold at every scan
flip-flop, clock gate and SRAM chip select. It reaches both domains, and
its budget counts from the mean core_clk arrival for the cfg_clk
flip-flops too, so the chip times it against core_clk alone. test_mode is
static during test and is not timed. In functional mode both controls are
held low.

The raw bus passes through the block in exactly two core_clk cycles.
raw_out_data and raw_out_valid repeat raw_in_data and raw_in_valid of two
cycles earlier, and the link block must allow for these two cycles in its
raw path. raw_out_data is unknown until the first raw
word has passed, and holds its last word while raw_out_valid is low.

6 Power
=======

VDD and VSS are block pins on horizontal met5 straps, 3.2 um wide. The
straps repeat at the chip grid's pitch of 180 um, with VSS at
y = 100.88 + 180 k um and VDD at y = 190.88 + 180 k um from the block's
lower edge. The block must be placed with these straps on the lines of the
chip's met5 grid. The pitch is the one parameter that ties the two grids
together, and the block's grid is rebuilt if the chip's pitch changes.

The block's power at the bench's workload (80 MHz, func mode, typical
corner) is listed below, from the sign-off command's report of each
release's build. The command counts each SRAM twice over: at its typical
Liberty power, and at the 5 mW that the specification takes for each SRAM
in the drop analysis, which it adds to every instance. The standard cells'
figure is the command's power_mw less its macro_power_mw, and leakage
(0.12 mW) is inside the rows.

============================================ ========== ========== ========== ============= ==========
Part                                         1.0 (mW)   1.1 (mW)   1.2 (mW)   2.0 base (mW) 2.0.1 (mW)
============================================ ========== ========== ========== ============= ==========
Registers                                    36.18      24.21      24.13      24.21         24.07
Clock tree and clock gates                   21.11      15.74      15.79      17.18         15.20
Combinational cells                          12.90      12.53      12.41      12.99         12.27
Standard cells                               70.18      52.48      52.33      54.38         51.54
SRAMs, typical Liberty power                 29.70      29.70      29.72      29.72         29.70
SRAMs, 5 mW each for the drop analysis       35.00      35.00      35.00      35.00         35.00
Total (power_mw)                             134.88     117.18     117.05     119.09        116.23
============================================ ========== ========== ========== ============= ==========

The static drop limit of 2% per rail is the block's own, counted from its
met5 straps to the cells, with the power taken at the typical corner. The
drop is computed at the command's total, so each SRAM draws its Liberty
power plus 5 mW there, 64.7 mW for the seven, which covers the
specification's 5 mW each with room. The drop of release 2.0.1 is 0.19%
(3.4 mV) at 80 MHz and 0.21% (3.8 mV) at 100 MHz. The drop in the chip's grid from the pads to those straps
adds to it, so the chip's own grid may take only what remains of the
chip's limit after the block's 2%. For the chip's own power budget, the
block's SRAMs should be counted once, at their own figure.

7 Test
======

Every flip-flop is a scan flip-flop, in sixteen chains stitched in
placement order, each run of 128 flip-flops along a chain taken clock
gate by clock gate. The chains are listed below.

======= ======== =============== =============================
Chains  Clock    Flip-flops      Ports
======= ======== =============== =============================
0 to 14 core_clk 913 or 914 each scan_in[14:0], scan_out[14:0]
15      cfg_clk  158             scan_in[15], scan_out[15]
======= ======== =============== =============================

The chain order changes with every placement, so test patterns must be
generated from the delivered netlist. scan_en high shifts the chains,
turns every clock gate on through its SCE pin and holds every SRAM chip
select inactive, so scan does not test the SRAM contents. test_mode high
bypasses every reset synchronizer, and may change only while core_rst_n
is low. In functional operation both controls must be held low. Capture uses test_mode high and scan_en low, shift both
high, at 25 MHz. scan_en changes between the two within the budget of
Section 5.

In a capture pulse the cfg_clk flip-flops launch about 2.7 ns (slow) and
1.0 ns (fast) before the core_clk flip-flops sample, by the insertion
delays of Section 3. Hold across the configuration FIFO crossing is
therefore timed in capture and shift, and the layout meets it with delay
cells on the write pointer bits and on the FIFO word paths into the
parser's decode registers. At sign-off every core_clk endpoint of the
crossing (42 flip-flops) meets hold in capture, the least by +0.968 ns
at ss and +0.262 ns at ff, and the write pointer synchronizer by
+1.386 ns and +0.355 ns. These flip-flops thus take the old value in a
capture pulse, as the delivered netlist does with both clocks pulsed
together, which is what pattern generation assumes. No patterns were
generated here. The exceptions of the hand-off SDC waive hold across the
crossing in func only.

8 Views
=======

``make views`` writes the views into build/views/ from the final routed
block. Each timing model is written in a session that loads its corner
alone, against the functional constraints without the port driving cell.
The views and their state are listed below.

======= ========================================= =====================================
View    Contents                                  State
======= ========================================= =====================================
GDS     layout with the SRAMs merged, pins on     the file that sign-off reads as
        the drawing datatype                      [files] gds, compared byte for byte
LEF     abstract at the die size, signal pins as  checked by a top (8.2)
        in Section 2, VDD and VSS on the met5
        straps at the chip pitch, li1 to met4
        blocked over the die
Liberty timing model at the slow and fast corners checked against the block (8.3), SRAM
                                                  paths from typical views
netlist Verilog gate-level netlist                built, final netlist
SPEF    parasitics at slow, typical and fast,     built
        kit's OpenRCX rules
SDC     constraints for func, capture and shift   copied as signed off
======= ========================================= =====================================

8.1 Abstract
------------

The abstract takes its size from the die of the signed-off DEF, which is
also the boundary of the GDS, and stops if the database differs. Each
supply pin holds only the met5 straps that cross the core, which must lie
one chip pitch (180 um) apart. The SRAM grids also have short met5 straps
between them, off the chip pitch. These are blocked as drawn, so that the
chip's met5 meets the block only at its ports. li1 to met4 are blocked
over the whole die, and the signal pins keep the antenna areas of the
routed block.

8.2 Integration Check
---------------------

``make integration-check`` reads the views as the chip will. A top of
the block and one flop at each timed pin is placed with the block as a
fixed macro, 100 um inside a larger die, and every pin is routed in
detail on met1 to met4. The check fails on a pin off the edge or layer
of Section 2, an abstract whose size is not the GDS's, a hand-off GDS
that is not the signed-off file, a pin without access or a routing
violation. The routed top is extracted and timed at slow and fast with
each corner's model, ideal clocks and the chip's derates and
uncertainty, at core_clk 12.5 ns and again at 10.0 ns. With ideal clocks the timer takes the block's own tree out
of the model, so the top's flops and the block's port registers share
one edge, from which the budgets of Section 5 count. Every pin with a
budget must keep within it, and every path of the top must meet setup and
hold. The test modes are not timed here.

8.3 Timing Models Against the Block
-----------------------------------

``make model-check`` times every port of the routed block, from its
netlist and SPEF, and of each model, in a wrapper with the same ports,
against the same functional constraints at each corner and at both
grades' core_clk periods. Each figure is
counted from the clock edge at the clock port, as the model's arcs are,
so that the input delays drop out: the setup and hold time of an input
for each capture clock, and the late and early clock-to-output of an
output.

Both sides read the same parasitics, cell views and constraints, so a
figure can differ only where two timers reduce the same RC networks
differently, or where the hand-off netlist leaves out the antenna diodes
whose pin capacitance the SPEF names. Both grow with the path behind the
figure, the capture clock's insertion included. The tolerance is
therefore 1% of that path, the share by which the sign-off command lets
a rebuilt Liberty figure differ, with a floor of 1 ps for the figures'
rounding. This is 74 ps on the longest port path (scan_out at slow,
7.4 ns) and 6 ps on the shortest. A model that is wrong by more than 1%
of a path would take a large part of the 50 ps hold uncertainty at the
fast corner, where the paths are shortest.

8.4 Constraints the Models Leave Out
------------------------------------

The constraint set has no multicycle path. The exceptions and modes that
the models do not carry as the block does are listed below.

=============================== ======================== =====================================
Constraint                      In the models            Effect at the chip
=============================== ======================== =====================================
set_max_delay of one period     setup arcs against both  with the same bound, the models
(12.5 or 10.0 ns)               clocks, less each        accept a reset up to 2.3 ns (slow)
-ignore_clock_latency from      clock's insertion        and 0.8 ns (fast) later than the
core_rst_n and cfg_rst_n                                 block does, so the chip bounds it
                                                         by the period less 2.3 ns (10.2 ns
                                                         or 7.7 ns)
set_false_path -hold from the   kept: no hold arc        none
resets
set_max_delay, and in func the  left out (-to clocks)    none at the ports: the paths lie
hold false paths, of the                                 inside, between the FIFO and its
configuration FIFO and link-up                           synchronizers
flag
set_case_analysis 0 on scan_en  no arcs on either pin    both must be held low; the chip
and test_mode                                            does not time them from the models
capture and shift modes         not modelled             the test-mode budgets of Section 5
                                                         are checked by sign-off alone
set_timing_derate, 5%           in the check arcs, not   the chip must derate the models'
                                in clock-to-output       clock-to-output arcs by its own 5%
=============================== ======================== =====================================

9 Spare Cells and Revision Number
=================================

The block carries spare cells and a revision number for changes in the
upper layers alone (Design Specification, Section 19). REVISION (address
0x006) reads 0x0200 from the base of release 2.0 on, release 2.0.1
included, the major release number
in bits [15:8] and the minor one in bits [7:0]; releases 1.2 and 1.3 read
0x0102 and 0x0103. Software can read it to tell the metal revisions of
one base apart.

The 49 spare groups are spread over the standard-cell area as the picture
below shows: the spare cells in the first highlight colour, the revision
ties, beside the register read multiplexer, in the second. Every
standard cell of the layout lies within 150 um of the centre of a group,
and two groups lie within 150 um of the register block's cells, one of
them at their centre.

.. image:: spare_map.png
   :width: 600

The spare flip-flops are links of the scan chains and add 98 flip-flops
to the chain lengths of Section 7. Their gates hold them in functional
mode, so they draw no clock power below the gates. A metal revision may
change mcon, met1 to met4 and the vias between them; the cells, li1 and
below, via4 and the met5 grid stay, so the abstract's pins, obstructions
and supply straps are kept by such a revision, while the timing models
are written again. All spare cells of these base layers are free.
