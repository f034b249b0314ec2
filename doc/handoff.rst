.. ===========================================================================
.. handoff.rst : deliverables of gubbio_zsu for chip integration
.. ===========================================================================

==========================
Gubbio-ZSU Hand-off List
==========================

1 Deliverables
==============

The block is handed over as this repository at release 1.2. Every
deliverable is either committed or rebuilt by a make target from a clean
checkout, and ``make signoff`` runs every target named below. The
deliverables are listed with their files, the target that makes or checks
each, and the run that last made it. The run named release_1_2 is the whole
sign-off of Section 2, on commit 210894d.

========================= ==================================== ============================ ============================
Deliverable               File                                 Target                       Made or checked by
========================= ==================================== ============================ ============================
abstract                  views/gubbio_zsu.lef (committed),    ``make views``,              release_1_2; sign-off rebuilt
                          build/views/gubbio_zsu.lef           ``make integration-check``   check; integration check
timing models             views/gubbio_zsu_slow.lib and        ``make views``,              release_1_2; sign-off rebuilt
                          views/gubbio_zsu_fast.lib            ``make model-check``         check; model check
                          (committed), also in build/views/
GDS                       build/views/gubbio_zsu.gds           ``make views``               release_1_2; the file that
                                                                                            sign-off judged
gate-level netlist        build/views/gubbio_zsu.v             ``make views``               release_1_2
parasitics                build/views/parasitics/              ``make views``               release_1_2
                          (slow, typical, fast)
constraints               constraints/gubbio_zsu_*.sdc, as     ``make views``               release_1_2; sign-off sdc,
                          handed over in build/views/sdc/                                   constrained, exceptions
kit set-up script         flow/kit/kit_setup.tcl               ``make kit``                 release_1_2
don't-use list            flow/kit/dont_use.list               ``make kit``                 reason on every line
clock-tree cell list      flow/kit/clock_tree.list             ``make kit``                 reason on every line
hold-fix cell list        flow/kit/hold_fix.list               ``make kit``                 reason on every line
RC correlation table      build/closure/rc/ report,            ``make closure-rc``          release_1_2; target missed, in
                          runs/rc_correlation_split.rst                                     signoff/pending
per-stage margin table    build/closure/margins.rpt            ``make closure-margins``     release_1_2
hold margin table         flow/hold_margins.tsv (committed,    make closure-margin-table,   release_1_2; margin check in
                          from release 1.1's measurement)      make closure-margin-check    the closure step
spare map                 doc/spare_map.png (committed)        ``make layout-spare-map``    release_1_2
spare cells and access    build/layout/reports/                ``make layout-check-final``  release_1_2
                          spare_outputs.txt
clock figures             build/closure/clocks/                ``make closure-clocks``      release_1_2
integration notes         doc/integration.rst                                               Section 8 checks
specifications            doc/specification.rst,
                          doc/interface.rst
========================= ==================================== ============================ ============================

2 Sign-off Run
==============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 210894d
built every deliverable above and closed with ``SIGNOFF PASS gubbio_zsu:
30 passed``. Of the project's own checks, all but the RC correlation
target passed (signoff/pending). The run and the release run on the same
build are recorded in runs/release_1_2.rst, and those of releases 1.1 and
1.0 in runs/release_1_1.rst and runs/release_1_0.rst. The release notes
are doc/release_notes.rst.

3 Metal Revisions
=================

The base layers of release 1.2 carry 48 spare groups and a REVISION
register of tie cells for changes in the upper layers alone (Design
Specification, Section 19). A revision may change mcon, met1 to met4 and
the vias between them, and must leave the cells, their places, li1 and
below, via4 and the met5 grid as they are. ``make layer-check
LAYER_BASE=... LAYER_REVISION=...`` compares a revision's GDS with its
base's on every other layer. No metal revision of release 1.2 has been
made yet.
