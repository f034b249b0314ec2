.. ===========================================================================
.. synthesis_count.rst : cell count at each TAIL_STAGES value
.. ===========================================================================

=================
Synthesis Count
=================

1 Run
=====

The RTL was synthesized at TAIL_STAGES = 1, 2 and 3 to set the parameter
before the floorplan was drawn. The run at the RTL default of 2 is
``make synth``, which writes build/synth/. The other two are trial runs,
``make synth SYNTH_PARAMETERS=TAIL_STAGES=1 SYNTH_DIR=build/synth/tail1``
and the same with 3 into build/synth/tail3. The cell report of the default
run reads::

    parameters                        RTL default
    standard cells                          38963
      without buffers and ties              38945
      flip-flops                            13432
      clock gates                              32
    macros                                      7
    cell area, um2                         477928
    cell area with scan, um2               562611

2 Results
=========

The three runs are listed below. The slack is the one that synthesis
reports with ideal clocks, wires estimated by fan-out and no repair.

========================= ======= ======== ========
Figure                    1 stage 2 stages 3 stages
========================= ======= ======== ========
standard cells            31,477  38,963   45,635
flip-flops                11,284  13,432   15,580
clock gates               24      32       40
cell area (um²)           394,770 477,928  561,946
cell area with scan (um²) 466,012 562,611  660,068
worst slack (ns)          -1.645  -1.111   -1.319
========================= ======= ======== ========

The plan's estimate and the netlist at two stages are compared below.

===================== ================= ======================
Figure                Plan              Synthesized
===================== ================= ======================
standard cells        about 37,000      38,963
cells per tail stage  about 10,000      6,672 to 7,486
cell area with scan   about 440,000 um² 562,611 um²
core at 46%, 1.2 to 1 1,545 x 1,855 um  1,612.76 x 1,936.64 um
===================== ================= ======================

3 Decision
==========

TAIL_STAGES stays at 2, the RTL default, which is 1,963 cells above the
estimate where one stage is 5,523 below and three are 8,635 above. The
cell area with scan is 28% above the plan's, so the outline was derived
again from 562,611 um² (Section 14.1 of the Design Specification) and
grew by 4% on each side.

4 Not Checked
=============

The slacks above are not a timing result, because the netlist has no
placement, repair or scan yet. The first placement gives the timing. The
equivalence result in the build folder predates this netlist, so the
counted netlist's equivalence with the RTL is not recorded by this run.
Synthesis gives no count per unit in the flat netlist, and the unit areas
used for the regions are estimates.
