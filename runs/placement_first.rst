.. ===========================================================================
.. placement_first.rst : first floorplan and placement of the full netlist
.. ===========================================================================

=================
First Placement
=================

1 Run
=====

The synthesized netlist at TAIL_STAGES = 2 was taken through floorplan,
power grid, scan swap, global placement, scan stitching, repair and
detailed placement by ``make layout-report``, which then ran the placed
timing, area and global route report (log build/layout/report_run.log,
summary build/layout/reports/place_summary.rpt). ``make layout-check``
held the placed DEF to the floorplan and scan targets
(build/layout/check_run.log), and ``make layout-pictures`` drew the
layout below. The slack per path class and the vertical nets per band of
the center channel were read from the same placed database in a separate
session with the same constraints and router settings.

.. image:: placement_first.png
   :width: 50%

The outline and floorplan lines of the log read::

    outline: cell area with scan        562611 um2 (13432 flops)
    outline: macro area                1897943 um2
    outline: smallest column core       1556.2 x 1847.1 um
    outline: core                      1612.76 x 1936.64 um
    outline: starting utilization         45.9 %
    outline: die                       1632.76 x 1956.64 um
    floorplan: center channel 175.4 um, 381 met2 and 169 met4 tracks, gap 55.0 um

and the placed summary::

    setup WNS, slow                   0.691 ns
    setup TNS, slow                   0.000 ns
    hold WNS, fast, no tree          -0.094 ns
    setup WNS, slow, D pins           0.754 ns
    SRAM address slew, slow           0.072 ns, 124 pins over 0.04
    standard cells                   662644 um2
    utilization, cells                 54.3 %
    utilization, with taps             55.9 %

2 Results
=========

The plan and the first placement are compared below.

===================== ====================== ================================
Figure                Plan                   First placement
===================== ====================== ================================
die                   about 1,565 x 1,875 um 1,632.76 x 1,956.64 um
starting utilization  46%                    45.9%, 47.0% by the check
placed utilization                           54.3%, 55.9% with taps
center channel        about 130 um           185.4 um
side channels         about 20 um            30.4 um
pin gaps              about 45 um            52.7 to 59.6 um
region densities      65% or less            55.2, 54.6, 55.1, 48.8%
setup WNS, slow       within 5% of 12.5 ns   +0.691 ns, TNS 0
worst data path                              +0.754 ns, tail multiply
hold, no tree                                -0.094 ns
global route overflow                        187 tracks
scan chains           16, balanced within 5% 0 to 14 at 884 or 885, 15 at 160
SRAM address drivers  within 30 um           124 of 124 within 30 um
SRAM address slew     40 ps                  72 ps worst, all 124 above 40 ps
standard cells                               54,033 and 15,085 taps
===================== ====================== ================================

Every check of the floorplan check passed, on the outline, the macros,
halos, side channels, address drivers, the four regions, the pin edges,
the met5 supply pins and the chains. The early sign-off on the placed DEF
passed its five groups. The global route overflow of 187 tracks lies on
173 gcell edges, with 121 tracks on met3, 58 on met1, 7 on met2 and 1 on
met4. Of these, 162 lie in the gaps between macros, 138 in the east
column, and the most crowded area is at the mouth of the gap under
u_desc, at 113% of what detailed routing can fill.

3 Decisions
===========

The outline, the macro columns and the pins stay as placed. The center
channel carries at most 364 vertical nets against 550 tracks, about 420
after the router's reserve. The raw bus would bring the worst cut to 429,
so it stays split across the side channels. TAIL_STAGES stays at 2, and the
tail multiply, at +0.754 ns, needs no third register stage.

4 Faults and Open Points
========================

The following were found in this run or left unchecked.

* The summary line labelled "hold WNS, fast" is the worst over both
  corners. The -0.094 ns is a removal check at the slow corner, from
  cfg_rst_n to u_cfg_reset.stage1, and the fast corner's worst is -0.02 ns
  at the same pin. The layout constraints time reset removal because test
  mode bypasses the synchronizers.
* The floorplan stage drops the six exceptions of the configuration FIFO
  and the link-up flag, because the scan swap makes those flip-flops anew.
  From then on the layout times these crossings as synchronous paths.
  Sign-off reads the mode constraints anew and is not affected.
* The 298 buffers of the scan enable tree (280 leaves, 18 branches) have
  no supply connection in the placed DEF, because the supplies are
  connected before scan stitching adds them.
* Not every SRAM read is captured at the macro's pins. The worst read
  path runs from u_bank1's dout1 through five buffers to
  u_packer.bank_capture, 2.38 ns of wire and buffers, with 2.59 ns of
  slack left.
* Both raw bus stages stand near mid height in the side channels, between
  about 800 and 1,600 um, not at the south and north edges. The port
  paths meet with 2.57 and 3.55 ns to spare.
* The units assigned to the channel region need 86% of its rows. The
  regions do not bind placement, so the assembler and the packer spread
  over the channel, the gaps and the packer region, and the placed
  densities do not show this.
* Placement and repair added 14,865 buffers, and the cell area grew by
  17.8% over the synthesized area with scan.
* The clock tree, hold repair, routing, extraction, DRC, power and the
  static drop were not run. Figures on SRAM paths rest on typical-only
  views and are estimates.
