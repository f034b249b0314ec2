.. ===========================================================================
.. handoff.rst : deliverables of gubbio_zsu for chip integration
.. ===========================================================================

==========================
Gubbio-ZSU Hand-off List
==========================

1 Deliverables
==============

The block is handed over as this repository at release 2.0.1: one layout,
built at core_clk 10.0 ns, that holds release 2.0's function with the
baseline reset at each rise of the run enable, reads REVISION 0x0200 and
is signed off at the 100 MHz grade
(signoff/gubbio_zsu_100.toml) and at the specification's 80 MHz
(signoff/gubbio_zsu.toml). Every deliverable is either committed or
rebuilt by a make target from a clean checkout, and ``make signoff``
runs every target named below. The deliverables are listed with their
files, the target that makes or checks each, and the run that last made
it. The run named release_2_0_1 is the whole sign-off of Section 2.

========================= ==================================== ============================ ============================
Deliverable               File                                 Target                       Made or checked by
========================= ==================================== ============================ ============================
abstract                  views/gubbio_zsu.lef (committed),    ``make views``,              release_2_0_1; sign-off rebuilt
                          build/views/gubbio_zsu.lef           ``make integration-check``   check; integration check
timing models             views/gubbio_zsu_slow.lib and        ``make views``,              release_2_0_1; sign-off rebuilt
                          views/gubbio_zsu_fast.lib            ``make model-check``         check; model check
                          (committed), also in build/views/
GDS                       build/views/gubbio_zsu.gds           ``make views``               release_2_0_1; the file that
                                                                                            sign-off judged
gate-level netlist        build/views/gubbio_zsu.v             ``make views``               release_2_0_1
parasitics                build/views/parasitics/              ``make views``               release_2_0_1
                          (slow, typical, fast)
constraints               constraints/gubbio_zsu_*.sdc, as     ``make views``               release_2_0_1; sign-off sdc,
                          handed over in build/views/sdc/                                   constrained, exceptions
kit set-up script         flow/kit/kit_setup.tcl               ``make kit``                 release_2_0_1
don't-use list            flow/kit/dont_use.list               ``make kit``                 reason on every line
clock-tree cell list      flow/kit/clock_tree.list             ``make kit``                 reason on every line
hold-fix cell list        flow/kit/hold_fix.list               ``make kit``                 reason on every line
RC correlation table      build/closure/rc/ report,            ``make closure-rc``          release_2_0_1; target missed, in
                          runs/rc_correlation_split.rst                                     signoff/pending
per-stage margin table    build/closure/margins.rpt            ``make closure-margins``     release_2_0_1
margin table              flow/stage_margins.tsv (committed,   make closure-margin-table,   release_2_0_1; margin check in
                          measured at 10 ns)                   make closure-margin-check    the closure step
spare places              flow/spare_sites.tsv (committed,     ``make spare-sites``         written once from the base's
                          generated)                                                        global placement
spare map                 doc/spare_map.png (committed)        ``make layout-spare-map``,   release_2_0_1
                                                               ``make pictures-commit``
layout picture            runs/route_final.png (committed)     ``make pictures-commit``     release_2_0_1
spare cells and access    build/layout/reports/                ``make layout-check-final``  release_2_0_1
                          spare_outputs.txt
clock figures             build/closure/clocks/                ``make closure-clocks``      release_2_0_1
port path table           build/closure/ports/port_paths.rpt   ``make closure-ports``       release_2_0_1
grade design file         build/grade/gubbio_zsu_100.json      ``make grade-design``        release_2_0_1; CI reads it
integration notes         doc/integration.rst                                               Section 8 checks
specifications            doc/specification.rst,
                          doc/interface.rst
========================= ==================================== ============================ ============================

2 Sign-off Run
==============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 89dcf3c
built every deliverable above and closed with ``SIGNOFF PASS gubbio_zsu:
30 passed`` and ``SIGNOFF PASS gubbio_zsu_100: 30 passed``, and the
release runs on the same build passed at both grades. Of the project's
own checks, all but the RC correlation target passed (signoff/pending),
the floorplan steps with the check of commit 3e97d5f. The run is recorded
in runs/release_2_0_1.rst with a table against release 2.0. Releases 1.0
to 2.0 build from their own commits (91dc8e2, f6a5baf, 210894d, 288f7b0
and b857c3c), and their runs are recorded in runs/release_1_0.rst to
runs/release_2_0.rst. The release notes are doc/release_notes.rst.

Main differs from release 2.0.1 in the testbench's descriptor count cases
and the count mutant check; the RTL, the constraints and the layout's
inputs are the release's. ``make signoff`` on a clean clone of commit c5f05b9
closed with ``SIGNOFF PASS gubbio_zsu: 31 passed`` and ``SIGNOFF PASS
gubbio_zsu_100: 31 passed``, the record checks holding the figures of
release 2.0.1, and the own checks as above (runs/descriptor_count.rst).

3 Metal Revisions
=================

3.1 Base layers
---------------

The base layers of release 2.0 carry 49 spare groups and a REVISION
register of tie cells for changes in the upper layers alone (Design
Specification, Section 19). Forty-eight groups stand at the places of
flow/spare_sites.tsv, so that every cell lies within 150 um of one, and
the 49th at the centre of the register block's cells, so that the
counters and the read multiplexer find two groups within 150 um. A
revision may change mcon, met1 to met4 and the vias between them, and
must leave the cells, their places, li1 and below, via4 and the met5
grid as they are. ``make layer-check LAYER_BASE=... LAYER_REVISION=...``
compares a revision's GDS with its base's on every other layer. No metal
revision of these base layers has been made; release 1.3 was the first
metal revision of release 1.2 and builds from its own commit (Section
3.3).

3.2 Making a metal revision
---------------------------

A metal revision leaves the base release's RTL, scripts and constraints
as they are, so that make still rebuilds the base's database, and adds
three files of its own:

1. **The function.** eco/NAME.patch changes the RTL, the bench, the model
   and the rows of the specifications that state the new behaviour.
   ``make eco-source`` applies it to a copy of rtl/, tb/, model/ and doc/
   in build/eco/source, exactly (no fuzz, no rejects), and writes a design
   description that names the copy; ``make eco-synth`` synthesizes the
   copy into build/eco/synth. The synthesized netlist guides the mapping
   and is the reference of the sign-off command's equiv check.
2. **The mapping.** eco/NAME.tcl lists the new connections, one
   ``eco_connect INSTANCE PIN NET`` a line, in the names of the base's
   netlist: a net is named, given as INSTANCE/PIN for the net on that
   pin, or made anew under a name that starts with ``eco_``. The change
   uses spare cells (doc/spare_map.png gives the groups), the tie cell of
   each group for constant inputs, and the revision ties, whose two
   outputs swap to flip a REVISION bit. Each new wire must meet the
   constraints' 0.5 ns slew limit at ss. In the trial layouts of release
   1.3 (flow extraction, ss), a NAND2 driving one pin over 140 um of wire
   reached 0.47 ns, a MUX2 0.52 ns over 160 um, an inverter of drive 2
   0.42 ns over 250 um and the buffer of drive 4 0.43 ns over 460 um; a
   NOR2 driving three pins over 100 um reached 0.85 ns. The release 1.3
   mapping gives a write decode that already drives a full net one more
   branch at most.
3. **The sign-off configuration.** signoff/gubbio_zsu_eco.toml includes the
   locked limits, names the patched copy, the revision's netlist, DEF and
   GDS, and holds a ``[frozen]`` table against the base's DEF. Release
   1.3's configuration (commit 288f7b0) is the pattern for it.

``make eco-final ECO_NAME=NAME`` then runs the stage on the base's final
routed and filled database (flow/metal.mk):

1. flow/metal_eco.tcl makes the connections and stops unless no cell was
   added, removed, moved or resized, each changed net has one driver and
   a load, and no spare input is left open. It opens the kept access over
   each spare or tie output that the change takes, removes the changed
   nets' wires and writes the changed design, the list of changed nets
   and the spare cells used with their places.
2. flow/metal_route.tcl routes the changed nets alone, in a session in
   which every other wire is held fixed, on met1 to met4, with antenna
   repair by layer change only. It stops on a router violation, an
   antenna violation, an unrouted net or a cell added.
3. flow/metal_splice.tcl copies the new routes into the changed design,
   and stops if the two designs differ in vias or in a net's connections.
4. flow/metal_database.tcl writes the revision's database, which keeps the
   spare cells as the base did, and the flow's final report, DEF and GDS
   follow.

No filler is removed, no fill is laid and no repair runs. ``make
eco-check`` then times every changed net at the three corners with
extracted parasitics and stops on a setup miss, a hold slack under the
routed stage's margin, any slew, capacitance, fanout or antenna miss, or
a failing endpoint elsewhere (build/eco/layout/reports/.../
6_metal_paths.rpt lists the worst slack through each changed net). It
compares the revision's layers with the base's and proves its netlist
equal to the patched RTL. A miss is mended in the mapping, with other or
more spare cells, and the stage is run again; it reruns when the base's
database, the mapping or a script changes in content. ``make
eco-cases`` shows the change step and the splice stopping on bad inputs.
``make eco-views`` writes the revision's views, to be committed in
views/NAME/, and the revision's make signoff adds its steps after the
base's sign-off, as release 1.3's did.

Without ECO_NAME, the stage takes the trial change list
tests/cases/metal_trial.tcl, which only rewires the inverters of spare
group 0 onto each other, and a make target that needs eco/NAME.patch
stops with a message that no revision is named. ``make signoff`` runs
``make eco-cases`` on the base just built, so that the change step and
the splice are seen to stop on their bad inputs with each base.

3.3 Release 1.3
---------------

Release 1.3 (commit 288f7b0, tag release-1.3) is the metal revision of
release 1.2 that counts the events of a clearing write's cycle in
DROPPED, TRUNCATED, FRAMING and BADOP, and reads REVISION 0x0103. Its
patch, mapping, sign-off configuration and views stand at that commit,
and a clean checkout of it builds release 1.2 and then release 1.3 on
its database. The mapping, the spare cells it used and the slack of each
new path are recorded in runs/release_1_3.rst. The base of release 2.0
holds the same function in its RTL, and its spare cells are all free.
