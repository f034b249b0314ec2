.. ===========================================================================
.. metal_revision.rst : mapping release 1.3 onto the spare cells
.. ===========================================================================

==============================
Metal Revision Mapping Trials
==============================

1 Runs
======

The mapping of release 1.3 (eco/release_1_3.tcl) was found in trials on
the clean release 1.2 build of commit 210894d. Each trial ran the four
steps of the metal revision stage (flow/metal_eco.tcl, metal_route.tcl,
metal_splice.tcl, metal_database.tcl), the flow's final report, the
flow's extraction at three corners and flow/metal_check.tcl, about a
minute in all, from a driver script outside the repository. Slews are
those of the flow extraction at ss 1.60 V 100 C, against the
constraints' limit of 0.5 ns. The last mapping was then built by ``make
eco-final`` in the repository and gave the same DEF as its trial.

2 What Constrains the Mapping
=============================

The counters' next-state gates stand in the register block at about
(430, 505) um for DROPPED and (495, 507) um for TRUNCATED. The nearest
spare groups are group 11, 135 um away, groups 47 and 41, 220 and
190 um away, and group 23, 310 to 380 um away; no other group lies within
380 um. Group 6 stands next to the drivers of TRUNCATED's lane sums.

A first form masked the counters' low bits with the write where they
enter the adders. It met FRAMING and BADOP, whose adders are short, but
missed setup by about 1.1 ns on DROPPED and TRUNCATED, where the write
decode arrives late and the timer follows it through the 16-bit carry
chain. The mapping therefore acts on the gates that form bits 0 to 2
(eco/release_1_3.tcl, header). That needs four new wires into each of
the two counters, one into BADOP and one into FRAMING, all of them 100 to
220 um long, from groups of twelve cells that hold only one buffer and
two inverters of drive 2 each.

3 Trials
========

The trials are listed below in order. "Misses" are pins over the slew
limit in metal_check.tcl; setup and hold are the worst slack through any
changed net.

===== ============================================ ======== ======== ================================================
Trial Mapping                                      Setup    Hold     Misses
===== ============================================ ======== ======== ================================================
v17   DROPPED write repeated by group 11's buffer  +0.48    +0.37    3: the repeated write, 504 um and 115 fF on a
      to groups 47 and 23                                            buffer of drive 4, 0.502 ns
v17b  repeated to group 47 only; DROPPED clears    +0.568   +0.370   2: bit 1's clear, a NAND2 over 143 um, 0.53 ns
      by group 11's NAND2s
v18   bit 1's clear by the MUX2, BADOP mask by a   +0.567   +0.391   8: BADOP's mask, a NOR2 driving three pins over
      NOR2 pair                                                      100 um, 0.85 ns; badop[0]'s flip-flop with a
                                                                     142 um branch, 0.54 ns
v19   DROPPED saturation or write formed at the    +0.578   +0.371   2: bit 1's clear, NAND2 over 135 um (31.3 fF),
      saturation net's source; bit 2's clear by                      0.52 ns
      the buffer; BADOP mask by the MUX2
v20   bit 1's clear by NAND2 and buffer; bit 2's   +0.234   +0.370   3: FRAMING's mask, the MUX2 of group 47 over
      clear and the saturation in group 47                           161 um (36.5 fF), 0.52 ns
v21   v19 with the two NAND2s of group 11 swapped  +0.577   +0.371   none
===== ============================================ ======== ======== ================================================

v21 is the committed mapping. Its closest wires are listed below.

=================================== ================================= ========= ======= ========
Net                                 Driver                            Wire, um  fF      Slew, ns
=================================== ================================= ========= ======= ========
_05277_ (TRUNCATED write)           existing inverter of drive 4      347       117.5   0.492
eco_dropped_sat                     existing AND2 of drive 1          148       30.7    0.481
eco_dropped_clear1_n                group 11 NAND2                    141       28.8    0.479
net1480 (DROPPED lane 3)            existing inverter of drive 6      682       156.0   0.479
net4115 (DROPPED lane carry)        existing inverter of drive 4      502       113.1   0.476
eco_dropped_clear0_n                group 11 NAND2                    133       27.4    0.458
=================================== ================================= ========= ======= ========

The sign-off command's electrical check passed on the v21 trial at every
mode and corner (``--only electrical,frozen``), and the equivalence check
proved its netlist equal to the patched RTL.

The picture below shows the committed mapping's changed nets in green
over the cells, from x 240 to 900 um and y 200 to 820 um, with the SRAM
macro above the register block in black. It was drawn by ``make
eco-picture`` (flow/metal_map.tcl) from the release 1.3 DEF, which the
clean run of runs/release_1_3.rst reproduced byte for byte, and is
committed as runs/metal_revision.png. The 8 changed nets whose names hold
brackets are not drawn: the low tie nets of the five spare groups, and
the bit-0 nets of FRAMING, BADOP and REVISION.

.. image:: metal_revision.png
   :width: 600

4 Weaknesses
============

* The margins are thin: four wires lie within 0.025 ns of the slew limit,
  and v19 and v21 differ only in which NAND2 drives which bit, which moved
  bit 1's clear from 0.52 to 0.48 ns through the router's choice of
  path. A later revision near the register block has few strong cells
  left within 220 um: group 11 is used up, group 41 keeps only its NOR2s,
  XNOR2 and AND-OR-invert, and group 47 keeps its two inverters, a NAND2,
  a NOR2, the MUX2, the XNOR2 and the AND-OR-invert.
* The spare groups were placed by logic density (runs/spare_cells.rst),
  and the register block, which a counter or register change is most
  likely to touch, has one group within 150 um. A base release that
  expects such changes would place a group beside it.
