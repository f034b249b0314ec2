.. ===========================================================================
.. power_breakdown.rst : where release 1.0's power goes
.. ===========================================================================

==============================
Power Breakdown of Release 1.0
==============================

1 Source
========

The figures below come from the sign-off command's own power report of the
release build (commit 91dc8e2, clean checkout, ``make signoff
SIGNOFF_FLAGS=--record``, signoff_closure.rst): its figures in report.json,
its per-instance table (power/instances.tsv) and the activity that the
power was computed with (activity/activity.tcl). The workload is the
bench's default run, at the typical corner, in func mode. The tables were
printed by ``scripts/power/breakdown.py`` on that output folder. Cells are
classed by name and master: hold buffers are the repair's ``hold*``
cells, the clock tree is the tree builder's buffers and inverters, and a
tree buffer is free-running when its input toggles at the clock's rate.
Combinational cells carry no unit name in the flat netlist, so the unit
table leaves them out.

2 By class
==========

The classes sum to the standard-cell part of the command's power_mw, and
the macros to the SRAMs' Liberty power. The command adds the 5 mW per SRAM
that the specification takes for IR drop (power.macro_mw) to its macro
figure, which is why macro_power_mw (64.70 mW) is 35 mW above the table's
SRAM line.

================= ====== =========== ============ ==========
Class             Cells  Internal mW Switching mW Total mW
================= ====== =========== ============ ==========
SRAM macros       7      29.50       0.08         29.70
Registers         13,762 34.57       1.61         36.18
Clock tree        3,679  7.99        13.01        21.00
Clock gates       32     0.09        0.01         0.10
Hold buffers      3,750  0.18        0.12         0.30
Combinational     39,614 3.81        8.78         12.60
Leakage, all                                      0.12
================= ====== =========== ============ ==========

Standard-cell power (power_mw less macro_power_mw) is 134.88 - 64.70 =
70.18 mW. Of the clock tree, 1,609 free-running buffers draw 18.67 mW and
the 2,070 buffers below the 32 channel gates 2.33 mW. Most of the tree's
power is switching, that is the capacitance of its nets, of which the
flip-flops' clock pins are a large part.

3 By register group
===================

9,346 of the 13,762 flip-flops are clocked every cycle, and the 4,416
under the channel gates draw about 0.5 uW each. A free-running flip-flop
draws 3.2 to 4.8 uW, of which about 3 uW is its clock pin's internal
power, whether or not its value changes. The load share below is the
toggle rate of the group's Q pins per core_clk cycle in the workload run
(the mean over the bits, and the busiest bit). A load of an equal value
changes no Q pin and is not seen, so the share is a lower bound of the
cycles in which the group loads.

The free-running groups with the most power, and the gated groups for
comparison, are listed below.

============================================== ===== ===== ===== ====== ======
Group                                          Flops Gated mW    Mean   Max
============================================== ===== ===== ===== ====== ======
u_assembler.u_arbiter.lane[].entry[][]         1,792 0     5.683 0.0001 0.0003
u_input.tail[].u_stage.input_N[]               480   0     1.904 0.2474 0.5164
u_input.channel[].pedestal[]                   320   0     1.205 0.0000 0.0002
u_keep.channel[].threshold[]                   320   0     1.057 0.0001 0.0002
u_packer.pointer[]                             224   0     0.849 0.0050 0.0229
u_packer.fifo_entry[][]                        256   0     0.830 0.0206 0.0359
u_ringbuf.valid_line[]                         256   0     0.812 0.0002 0.0003
u_assembler.u_arbiter.order_mask[][]           256   0     0.812 0.0001 0.0002
u_input.tag_line[]                             198   0     0.753 0.0138 0.1249
u_keep.pad[].age[]                             192   0     0.637 0.0033 0.0284
Other u_input.tail[] groups (18)               1,635 0     6.572 <0.59  0.9983
u_assembler.bank_wr_data[]                     128   0     0.470 0.1330 0.4429
u_packer.bank_capture[]                        128   0     0.430 0.0389 0.0742
u_keep pipeline groups (9)                     748   0     3.101 <0.47  0.5418
u_packer.queue_entry[][]                       120   0     0.381 0.0008 0.0047
u_assembler.pending_count[]                    64    0     0.241 0.0006 0.0016
u_keep.channel[].mask                          32    0     0.120 0.0000 0.0000
u_assembler.u_arbiter.desc_wr_data[]           32    0     0.102 0.0018 0.0189
u_packer.desc_capture[]                        30    0     0.097 0.0124 0.0231
u_input.tail[].u_stage.group[].input_state[]   960   960   0.489 0.0229 0.0621
u_assembler.group[].accumulator_q[]            640   640   0.312 0.0047 0.0123
u_keep.group[].baseline[]                      736   736   0.264 0.0113 0.0370
============================================== ===== ===== ===== ====== ======

4 Reading
=========

Registers and their clock tree are 57.2 mW of the 70.2 mW. The groups
written once per configuration (pedestals, thresholds, masks) or once per
entry (arbiter lanes and close order, packer queue, FIFO and read
pointers, pending counts) hold in nearly every cycle, yet draw full
clock power: 3,566 flip-flops and 12.8 mW of register power, plus their
share of the free-running tree's leaf nets, about 2 uW a flip-flop
(18.67 mW over 9,346 sinks). A clock gate in front of each such group
takes both away but for the cycles it loads. The ages of the pads load
once a bin (one cycle in eight), and the SRAM read captures load only in
the cycle after a read of their bank.

The tail-cancellation and keep pipelines load a new value in most cycles
(the tail stages' valid flags are high in 89% of them), so a gate would save a tenth of
their power at most and is not worth its delay on the clock. The valid
and tag lines are shift registers that move every cycle, and a gate cannot
hold them. The SRAMs are 29.7 mW of Liberty power plus the command's
35 mW IR allowance, neither of which the design can change.

The prediction for each gated group is 85% of its register power (a gated
flip-flop draws 0.4 to 0.6 uW) plus 2 uW a flip-flop of leaf-net power,
less 2 to 3 uW for each new gate. The changes and their measured gains
are in power_gating.rst.

5 Not measured
==============

The load share counts value changes, not enable pulses. Glitches are not
counted by the command. The SRAMs' power is their typical Liberty view's,
an estimate.
