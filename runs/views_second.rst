.. ===========================================================================
.. views_second.rst : hand-off views read by a top and checked
.. ===========================================================================

===============
Views in a Top
===============

1 Run
=====

``make views`` was run on the clean build of commit 29cbe51 and took
37 s. ``make integration-check`` then read the views in a small top
(15 s), and ``make model-check`` timed both models against the routed
block (113 s). The views written twice were equal byte for byte.

2 Abstract Width
================

The first record (views_first.rst) gave the abstract a width of
1,632.3 um, one site short of the die. That width is the core as its rows
were cut, 3,505 sites or 1,612.3 um, plus the 10 um margin on each side.
The record was written one commit before the core width was frozen, and
on this build the abstract writer gives 1,632.76 um, which could not be
brought back to 1,632.3. The die of the signed-off layout is 1,632.76 by
1,956.64 um: it is the DEF's DIEAREA and the boundary of the GDS. The
abstract now takes its size from the die of the database and stops
unless it equals the DIEAREA of the DEF that sign-off reads, and the
integration check compares it with the boundary of the signed-off GDS, so
a stale database or a size taken from the rows fails the build.

The writer also made every met5 supply shape a port and blocked met5 over
the whole die, which would have cut the chip's straps. The supply ports
are now the 10 VDD and 11 VSS straps at the chip pitch, and the 11 short
SRAM-grid straps between them are blocked as drawn.

3 Integration
=============

Every one of the 262 signal pins lay on the edge and layer of the pin
table and was routed in detail without a violation. The hand-off GDS had
the hash of [files] gds (d85d7014...). The top met every budget and every
path at both corners, as listed below.

====== ============= ============ ============================== ==========================
Corner Setup (ns)    Hold (ns)    Largest share of a budget      config_data[12], [13]
====== ============= ============ ============================== ==========================
slow   +4.355        +0.594       scan_in[14:0], 1.77 of 3.125   no arc, untimed
fast   +8.168        +0.140       scan_in[14:0], 0.61 of 3.125   no arc, untimed
====== ============= ============ ============================== ==========================

With adc_valid moved 40 um into the block (tests/cases), the check
failed as below, on the pin table and again in global routing, which
found no way through the obstruction to the pin::

    integration: FAIL pin adc_valid at (345.16, 40.0) is off the south edge
    Error: place_route.tcl, 131 GRT-0116
    integration check FAILED, see build/integration_integration_pin_inside

4 Models Against the Block
==========================

The worst difference of each class of ports, model less block, is listed
below against its tolerance of 1% of the path.

============================== ================== ================== ==========
Class                          Slow (ps)          Fast (ps)          Tolerance
============================== ================== ================== ==========
input setup                    +12.3 raw_in_data  +3.9 raw_in_data   42 / 15
input hold                     +30.2 raw_in_valid +8.0 raw_in_valid  44 / 16
clock-to-output, late          +5.9 raw_out_data  +2.2 out_data      59 / 21
clock-to-output, early         -5.0 raw_out_data  -1.9 scan_out      45 / 21
resets, latest arrival         +2,255 cfg_rst_n   +838 cfg_rst_n     excepted
============================== ================== ================== ==========

The reset ports are the one exception that moves a figure: the block's
set_max_delay -ignore_clock_latency becomes setup arcs that subtract the
capture clock's insertion. The integration notes, Section 8.4, list it
with the others. With out_valid's delay tables scaled by 0.98
(tests/cases), the check failed on both of its figures at slow, by 99 and
93 ps against 51 and 46 ps.

5 Open
======

The models hold the functional mode only, and their SRAM paths rest on
the typical SRAM views. The test modes' budgets were not timed through a
top. The committed copies of the abstract and the models, and their
[[rebuilt]] entries, are not in the project yet.
