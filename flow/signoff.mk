# =============================================================================
# signoff.mk : whole build to GDS, the sign-off command and own checks
# =============================================================================

SIGNOFF_DIR   ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_STEPS ?= $(BUILD)/signoff_steps
SIGNOFF_FLAGS ?=
FINAL_DEF     := $(LAYOUT_FINAL)/$(TOP).def

.PHONY: signoff

# Every step runs even after a failure, and the verdicts are counted. The
# sign-off command's own verdict line is in its step log. The metal
# revision stage (flow/metal.mk) then runs its trial change on the database
# just built, and stops on its bad inputs. SIGNOFF_FLAGS=--record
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
	  "metal revision stage=$(MAKE) --no-print-directory eco-cases"
