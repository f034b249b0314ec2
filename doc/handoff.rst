.. ===========================================================================
.. handoff.rst : deliverables of gubbio_zsu for chip integration
.. ===========================================================================

==========================
Gubbio-ZSU Hand-off List
==========================

1 Deliverables
==============

The block is handed over as this repository at release 1.0. Every
deliverable is either committed or rebuilt by a make target from a clean
checkout, and ``make signoff`` runs every target named below. The
deliverables are listed with their files, the target that makes or checks
each, and the run that last made it. The run named signoff_closure is the whole
sign-off of Section 2, on commit 91dc8e2.

========================= ==================================== ============================ ============================
Deliverable               File                                 Target                       Made or checked by
========================= ==================================== ============================ ============================
abstract                  views/gubbio_zsu.lef (committed),    ``make views``,              signoff_closure; sign-off rebuilt
                          build/views/gubbio_zsu.lef           ``make integration-check``   check; integration check
timing models             views/gubbio_zsu_slow.lib and        ``make views``,              signoff_closure; sign-off rebuilt
                          views/gubbio_zsu_fast.lib            ``make model-check``         check; model check
                          (committed), also in build/views/
GDS                       build/views/gubbio_zsu.gds           ``make views``               signoff_closure; the file that
                                                                                            sign-off judged
gate-level netlist        build/views/gubbio_zsu.v             ``make views``               signoff_closure
parasitics                build/views/parasitics/              ``make views``               signoff_closure
                          (slow, typical, fast)
constraints               constraints/gubbio_zsu_*.sdc, as     ``make views``               signoff_closure; sign-off sdc,
                          handed over in build/views/sdc/                                   constrained, exceptions
kit set-up script         flow/kit/kit_setup.tcl               ``make kit``                 signoff_closure
don't-use list            flow/kit/dont_use.list               ``make kit``                 reason on every line
clock-tree cell list      flow/kit/clock_tree.list             ``make kit``                 reason on every line
hold-fix cell list        flow/kit/hold_fix.list               ``make kit``                 reason on every line
RC correlation table      build/closure/rc/ report,            ``make closure-rc``          signoff_closure; target missed, in
                          runs/rc_correlation_split.rst                                     signoff/pending
per-stage margin table    build/closure/margins.rpt            ``make closure-margins``     signoff_closure
clock figures             build/closure/clocks/                ``make closure-clocks``      signoff_closure
integration notes         doc/integration.rst                                               Section 8 checks
specifications            doc/specification.rst,
                          doc/interface.rst
========================= ==================================== ============================ ============================

2 Sign-off Run
==============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 91dc8e2
built every deliverable above and closed with ``SIGNOFF PASS gubbio_zsu:
30 passed``. Of the project's own checks, ten passed and the RC
correlation target was missed (signoff/pending). The record is
runs/signoff_closure.rst, and the release run on the same build is
recorded in runs/release_1_0.rst. The release note is
doc/release_notes.rst.
