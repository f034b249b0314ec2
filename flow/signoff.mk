# =============================================================================
# signoff.mk : whole build to GDS, the sign-off command and own checks
# =============================================================================

SIGNOFF_DIR   ?= $(BUILD)/signoff/$(TOP)
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_STEPS ?= $(BUILD)/signoff_steps
SIGNOFF_FLAGS ?=
FINAL_DEF     := $(LAYOUT_FINAL)/$(TOP).def

.PHONY: signoff

# Every step runs even after a failure, and the verdicts are counted. The
# sign-off command's own verdict line is in its step log. Release 1.2 is
# built and signed off first, then its metal revision, release 1.3
# (flow/metal.mk), on the database just built. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv. The views are built ahead
# of the sign-off command, which holds the committed copies in views/ equal
# to them.
signoff:
	sh $(ROOT)/scripts/ci_steps.sh $(SIGNOFF_STEPS) \
	  "layout to GDS=$(MAKE) --no-print-directory layout-final" \
	  "hand-off views=$(MAKE) --no-print-directory views" \
	  "sign-off=signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)" \
	  "floorplan and scan targets=$(MAKE) --no-print-directory layout-check" \
	  "spare cells, final=$(MAKE) --no-print-directory layout-check-final" \
	  "scan shift, final=$(MAKE) --no-print-directory scan-check SCAN_DEF=$(FINAL_DEF)" \
	  "reset state, final=$(MAKE) --no-print-directory reset-check RESET_DEF=$(FINAL_DEF)" \
	  "reset crossing, final=$(MAKE) --no-print-directory reset-crossing-check RESET_CROSSING_NETLIST=$(LAYOUT_RESULTS)/6_final.v" \
	  "closure targets=$(MAKE) -k --no-print-directory closure CLOSURE_SIGNOFF=$(SIGNOFF_DIR)" \
	  "views in a top=$(MAKE) --no-print-directory integration-check" \
	  "timing models=$(MAKE) --no-print-directory model-check" \
	  "metal revision to GDS=$(MAKE) --no-print-directory eco-final" \
	  "metal revision views=$(MAKE) --no-print-directory eco-views" \
	  "metal revision sign-off=signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)" \
	  "metal revision timing=$(MAKE) --no-print-directory eco-timing" \
	  "metal revision layers=$(MAKE) --no-print-directory eco-layers" \
	  "metal revision equivalence=$(MAKE) --no-print-directory eco-equiv" \
	  "metal revision bad inputs=$(MAKE) --no-print-directory eco-cases" \
	  "metal revision scan shift=$(MAKE) --no-print-directory eco-scan-check" \
	  "metal revision reset state=$(MAKE) --no-print-directory eco-reset-check" \
	  "metal revision reset crossing=$(MAKE) --no-print-directory eco-reset-crossing-check" \
	  "metal revision views in a top=$(MAKE) --no-print-directory eco-integration-check" \
	  "metal revision timing models=$(MAKE) --no-print-directory eco-model-check"
