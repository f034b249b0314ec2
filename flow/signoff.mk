# =============================================================================
# signoff.mk : whole build to GDS, the sign-off command and own checks
# =============================================================================

SIGNOFF_DIR   ?= $(BUILD)/signoff/$(TOP)
GRADE_DIR     ?= $(BUILD)/signoff/$(TOP)_100
GRADE_DESIGN  := $(BUILD)/grade/$(TOP)_100.json
SIGNOFF_STEPS ?= $(BUILD)/signoff_steps
SIGNOFF_FLAGS ?=
FINAL_DEF     := $(LAYOUT_FINAL)/$(TOP).def

.PHONY: signoff grade-design

# The grade's design file is design.json with core_clk at 10 ns, so that
# the sign-off command also runs the testbench at the grade's period.
$(GRADE_DESIGN): $(ROOT)/design.json $(ROOT)/scripts/grade/grade_design.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/grade/grade_design.py $< $@ core_clk 10.0

grade-design: $(GRADE_DESIGN)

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
	  "sign-off at 80 MHz=signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)" \
	  "grade design file=$(MAKE) --no-print-directory grade-design" \
	  "sign-off at 100 MHz=signoff run signoff/$(TOP)_100.toml $(SIGNOFF_FLAGS) --out $(GRADE_DIR)" \
	  "floorplan and scan targets=$(MAKE) --no-print-directory layout-check" \
	  "tail stage=$(MAKE) --no-print-directory tail-check" \
	  "head mask=$(MAKE) --no-print-directory arbiter-check" \
	  "keep unit=$(MAKE) --no-print-directory keep-check" \
	  "count mutants=$(MAKE) --no-print-directory count-mutants" \
	  "spare cells, final=$(MAKE) --no-print-directory layout-check-final" \
	  "scan shift, final=$(MAKE) --no-print-directory scan-check SCAN_DEF=$(FINAL_DEF)" \
	  "reset state, final=$(MAKE) --no-print-directory reset-check RESET_DEF=$(FINAL_DEF)" \
	  "reset crossing, final=$(MAKE) --no-print-directory reset-crossing-check RESET_CROSSING_NETLIST=$(LAYOUT_RESULTS)/6_final.v" \
	  "closure targets=$(MAKE) -k --no-print-directory closure CLOSURE_SIGNOFF=$(GRADE_DIR)" \
	  "views in a top=$(MAKE) --no-print-directory integration-check" \
	  "timing models=$(MAKE) --no-print-directory model-check" \
	  "metal revision stage=$(MAKE) --no-print-directory eco-cases"
