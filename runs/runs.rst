.. ===========================================================================
.. runs.rst : table of the layout and synthesis runs
.. ===========================================================================

================
Gubbio-ZSU Runs
================

Each run that decided something has a record beside this file under the
name in the first column. Slacks are at the slow corner for setup and the
worst of both corners for hold, with ideal clocks until the clock tree is
built. Overflow is the global route's, in tracks. Area is the
standard-cell area without taps.

======================== ======================== ======== ======== ========= ======== === ==========
Run                      Stage reached            WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um²)
======================== ======================== ======== ======== ========= ======== === ==========
synthesis_count          synthesis                -1.111   -120.36                         477,928
placement_first          detailed placement       +0.691   0.000    -0.094    187          662,644
cts_first                clock tree               +1.033   0.000    +0.100
global_route_first       global route             +0.208   0.000    +0.101    417
route_first              routed, sign-off         +0.367   0.000    +0.093    417      0   724,228
route_eco                ECO round, sign-off      +0.367   0.000    +0.095    417      0
cts_leaf_slew            clock tree               +0.760   0.000    +0.100
global_route_second      global route             +0.586   0.000    +0.102    6
eco_extracted            repair round, sign-off   +0.704   0.000    +0.102    6        0
route_second             routed, sign-off         +0.704   0.000    +0.103    6        0   711,354
views_first              hand-off views
views_second             hand-off views in a top
signoff_first            whole sign-off           +0.367   0.000    +0.095    417      0   724,415
signoff_final            clean build, sign-off    +1.195   0.000    +0.094    6        0   712,636
signoff_review           clean build, sign-off    +1.068   0.000    +0.102    3        0   708,956
scan_enable_timing       timing sign-off          +1.068   0.000    +0.102
global_route_third       routed, GDS              +0.930   0.000    +0.102    1        0
mutants_keep             RTL mutants, keep unit
global_route_fourth      routed, GDS              +0.847   0.000    +0.102    0        0
signoff_closure          clean build, sign-off    +0.648   0.000    +0.098    0        0   716,702
release_1_0              release bars, same build +0.648   0.000    +0.098    0        0   716,702
power_breakdown          power report, 1.0 build
power_gating             routed, sign-off timing  +0.889   0.000    +0.047    0            665,145
release_1_1              clean build, sign-off    +0.889   0.000    +0.047    0        0   665,145
spare_cells              placement, routed, GDS   +0.318   0.000    +0.097    0        0   676,822
release_1_2              clean build, sign-off    +0.318   0.000    +0.097    0        0   676,822
metal_revision           metal revision trials                                                 676,822
release_1_3              clean build, sign-off    +0.317   0.000    +0.097    0        0   676,822
setup_slack              hold repair, sign-off    +0.729   0.000    +0.100
speed_grade_trial        100 MHz, routed          -0.151   -0.28    +0.130    8        0
power_area_base          clock tree trials        +0.314   0.000    +0.103                 686,476
release_2_0_base         clean build, sign-off    +0.900   0.000    +0.075    0        0   683,531
grade_builds             100 MHz layouts, slack   +0.722   0.000    +0.091                 676,750
release_2_0              clean build, both grades +0.735    0.000    +0.105    7        0   682,124
release_2_0_1            clean build, both grades +0.233    0.000    +0.125    1        0   684,116
descriptor_count         bench, count mutants
======================== ======================== ======== ======== ========= ======== === ==========

The synthesis slacks are those that synthesis reports at TAIL_STAGES = 2,
with wires estimated by fan-out and before any repair. An empty cell was
not measured in that run. The row of speed_grade_trial is timed at a 10.0
ns core_clk period in func mode, and that of power_area_base gives its
trial with the clock gates moved to their registers. The rows of
grade_builds (its build 5), release_2_0 and release_2_0_1 are timed at
10.0 ns; the 80 MHz runs of releases 2.0 and 2.0.1 read +3.235 ns and
+2.733 ns of setup.
