.. ===========================================================================
.. rtl_freeze.rst : RTL freeze and the frozen outline
.. ===========================================================================

===========
RTL Freeze
===========

1 Freeze
========

The RTL is frozen at commit 429ddd1, the last change to rtl/, once the
bench passed all twelve runs, mutants and coverage passed in the sign-off
command (lines 99.9%, branches 96.8%) and the first whole sign-off had run
on the routed block (signoff_first.rst). A later RTL change needs a reason
from a report, a review or a failing test, and CI holds coverage from here
on.

2 Outline
=========

The outline follows from the frozen synthesis at TAIL_STAGES = 2, with the
flip-flops counted at the size of their scan twins, at 46% starting
utilization and 1.2 tall to 1 wide. It is frozen as the setting
FLOORPLAN_CORE_WIDTH in flow/config.mk, and the outline computed from the
netlist is only reported beside it. The figures are listed below.

======================== ==========================
Figure                   Value
======================== ==========================
cells with scan          562,611 um²
macros                   1,897,943 um²
core                     1,612.76 x 1,936.64 um
die                      1,632.76 x 1,956.64 um
die_area_um2             3,194,724
core_area_um2            3,118,059 (as built)
macro share              60.9% of the core
starting utilization     45.9% computed, 46.9% by
                         the floorplan check
======================== ==========================

The die and core areas are the sign-off command's figures of the clean
build in signoff_final.rst. The floorplan check counts the cells at the
sizes that repair gave them, hence its higher figure.

3 Changes After the Freeze
==========================

Three cases of a second review of the plan held for the frozen RTL, and the
RTL was changed at their cause (doc/design_review.rst, Section 4): the
configuration link is cleared synchronously on the core side behind two
register-bus stages (SR-1), the internal run enable drains for 32 cycles
before it rises (SR-4), and bursts close on their last sample when the next
read is not usable (SR-6). The outline stayed frozen. The synthesized
netlist of the changed RTL is listed below against the frozen one, both at
TAIL_STAGES = 2 from the synthesis report of `make synth`.

================== ========= =========
Figure             Frozen    Changed
================== ========= =========
standard cells     38,963    38,935
flip-flops         13,432    13,756
cells with scan    562,611   570,913 um²
================== ========= =========

Release 1.3 changes zsu_regs for its counter outcome (a clearing write
counts the events of its own cycle) and the REVISION value. The change
stands in eco/release_1_3.patch, which make applies to a copy; rtl/
keeps the RTL of release 1.2, from which make rebuilds the base layers
that the metal revision starts from.
