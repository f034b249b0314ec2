.. ===========================================================================
.. release_notes.rst : Gubbio-ZSU release 1.0
.. ===========================================================================

===========================
Gubbio-ZSU Release 1.0
===========================

1 Release
=========

Release 1.0 of ``gubbio_zsu`` is commit 91dc8e2. It holds the full-size
zero-suppression block of 32 channels on sky130hd, 39,687 synthesized
cells and seven SRAM macros on the frozen 1,632.76 x 1,956.64 um die, with
its RTL, testbench, constraints, layout scripts, sign-off configuration
and hand-off views. The deliverables and their make targets are listed
in the Gubbio-ZSU Hand-off List.

2 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone with an empty
build folder closed with ``SIGNOFF PASS gubbio_zsu: 30 passed``, and ten
of the project's eleven own checks passed. ``signoff run
signoff/gubbio_zsu.toml --release`` on that build closed with
``SIGNOFF PASS gubbio_zsu: 31 passed; not applicable: frozen, levels, faults``.

3 Changes Since the Last Sign-off
=================================

* The configuration port keeps running through a core reset. config_ready
  changes only at cfg_clk edges, except when cfg_rst_n is asserted, and
  the words that a core reset may lose are bounded in the Design
  Specification, Section 2.2.
* scan_en is timed in capture mode, setup and hold.
* Global routing ends with no overflow, and every SRAM address driver
  stands within 30 um of its pin.
* The hand-off abstract and timing models are committed in views/ and
  checked in a small top and against the block's own timing.

4 Known Limitations
===================

* The RC correlation target of the global route's estimate is missed
  (7.6% median, 19.9% at the 90th percentile, against 5% and 15%), so the
  block is not signed off against it.
* SRAM timing, power and IR-drop figures rest on typical-only views and
  are estimates. The sign-off DRC did not check density.
* In test mode, cfg_rst_n must span a rising core_clk edge, and test_mode
  may change only while core_rst_n is asserted.
* The bench does not drive FRAMING to saturation. Three mutants of the
  design and two of the keep unit's own check survive, each with a cycle
  argument that no port sees it. The sign-off command draws no mutant
  inside the keep unit, for a reason of its own reading of the RTL.
* The timing models carry the functional mode only, and leave out the
  exceptions listed in the integration notes, Section 8.4.
