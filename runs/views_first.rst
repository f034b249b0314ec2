.. ===========================================================================
.. views_first.rst : first hand-off views of the routed block
.. ===========================================================================

================
First Views
================

1 Run
=====

``make views`` wrote the hand-off views of the clean build
(route_second.rst) into build/views/ in one minute. The abstract and the
parasitics come from one session on 6_final.odb, and each Liberty model
from a session of its own with only that corner's libraries loaded, so
that the fast model cannot take the slow corner's clock-to-output. The
models read the functional constraints from a copy without the
set_driving_cell line, which would otherwise be counted into every arc.

2 Views
=======

The files are listed below.

============================== ===========================================
File                           Contents
============================== ===========================================
gubbio_zsu.gds                 layout, pins copied to the drawing datatype
gubbio_zsu.lef                 abstract, 1,632.3 x 1,956.64 um, 264 pins,
                               every used layer blocked over the die
gubbio_zsu_slow.lib            timing model, ss 1.60 V 100 C, max rules
gubbio_zsu_fast.lib            timing model, ff 1.95 V -40 C, min rules
gubbio_zsu.v                   final netlist, without physical cells
parasitics/slow.spef           max calibre rules
parasitics/typical.spef        nom calibre rules
parasitics/fast.spef           min calibre rules
sdc/                           func, capture and shift modes, as signed off
model_sdc/                     the same without set_driving_cell
============================== ===========================================

The clock-to-output of out_valid at the smallest load reads 5.19 ns in
the slow model and 1.83 ns in the fast one, each with its own corner's
clock tree.

3 Open
======

The router warns that the models leave out path exceptions with -through
or -to, so they may be tighter than the block. The SRAM paths in both
models rest on the typical-only SRAM views. No top level has read the
views yet, and the GDS has not been through DRC or LVS.
