.. ===========================================================================
.. handoff.rst : deliverables of gubbio_zsu for chip integration
.. ===========================================================================

==========================
Gubbio-ZSU Hand-off List
==========================

1 Deliverables
==============

The block is handed over as this repository at release 1.1. Every
deliverable is either committed or rebuilt by a make target from a clean
checkout, and ``make signoff`` runs every target named below. The
deliverables are listed with their files, the target that makes or checks
each, and the run that last made it. The run named release_1_1 is the whole
sign-off of Section 2, on commit f6a5baf.

========================= ==================================== ============================ ============================
Deliverable               File                                 Target                       Made or checked by
========================= ==================================== ============================ ============================
abstract                  views/gubbio_zsu.lef (committed),    ``make views``,              release_1_1; sign-off rebuilt
                          build/views/gubbio_zsu.lef           ``make integration-check``   check; integration check
timing models             views/gubbio_zsu_slow.lib and        ``make views``,              release_1_1; sign-off rebuilt
                          views/gubbio_zsu_fast.lib            ``make model-check``         check; model check
                          (committed), also in build/views/
GDS                       build/views/gubbio_zsu.gds           ``make views``               release_1_1; the file that
                                                                                            sign-off judged
gate-level netlist        build/views/gubbio_zsu.v             ``make views``               release_1_1
parasitics                build/views/parasitics/              ``make views``               release_1_1
                          (slow, typical, fast)
constraints               constraints/gubbio_zsu_*.sdc, as     ``make views``               release_1_1; sign-off sdc,
                          handed over in build/views/sdc/                                   constrained, exceptions
kit set-up script         flow/kit/kit_setup.tcl               ``make kit``                 release_1_1
don't-use list            flow/kit/dont_use.list               ``make kit``                 reason on every line
clock-tree cell list      flow/kit/clock_tree.list             ``make kit``                 reason on every line
hold-fix cell list        flow/kit/hold_fix.list               ``make kit``                 reason on every line
RC correlation table      build/closure/rc/ report,            ``make closure-rc``          release_1_1; target missed, in
                          runs/rc_correlation_split.rst                                     signoff/pending
per-stage margin table    build/closure/margins.rpt            ``make closure-margins``     release_1_1
clock figures             build/closure/clocks/                ``make closure-clocks``      release_1_1
integration notes         doc/integration.rst                                               Section 8 checks
specifications            doc/specification.rst,
                          doc/interface.rst
========================= ==================================== ============================ ============================

2 Sign-off Run
==============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f6a5baf
built every deliverable above and closed with ``SIGNOFF PASS gubbio_zsu:
30 passed``. Of the project's own checks, ten passed and the RC
correlation target was missed (signoff/pending). The run and the release
run on the same build are recorded in runs/release_1_1.rst, and release
1.0's in runs/release_1_0.rst. The release notes are
doc/release_notes.rst.
