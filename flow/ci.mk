# =============================================================================
# ci.mk : landing checks, from sources to placement
# =============================================================================

CI_DIR       ?= $(BUILD)/ci
CI_CONFIG    := signoff/$(TOP).toml
CI_FUNCTIONS ?= lock,design,bench,mutants,coverage
PLACED_V     := $(LAYOUT_DIR)/$(TOP)_placed.v

.PHONY: ci ci-function ci-grade ci-place-check ci-equiv ci-early

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

ci-function:
	signoff run $(CI_CONFIG) --only $(CI_FUNCTIONS) --out $(CI_DIR)/function

# The 100 MHz grade's configuration and design file, read by the command
ci-grade: grade-design
	signoff run signoff/$(TOP)_100.toml --only lock,design --out $(CI_DIR)/grade

# Constraints, macros and supplies of the placed database; constraints
# that match nothing leave STA warnings in the log, which fail the step.
ci-place-check: $(LAYOUT_DIR)/$(TOP)_placed.def
	mkdir -p $(CI_DIR)
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_STAGE_SDC=3_place.sdc \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/place_check.tcl > $(CI_DIR)/place_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|  )' $(CI_DIR)/place_check.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CI_DIR)/place_check.log
	! grep -E 'WARNING STA-[0-9]+\].*(not found|matches no|no such)' $(LAYOUT_DIR)/logs/sky130hd/$(TOP)/base/*.log $(CI_DIR)/place_check.log

$(PLACED_V): $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_NETLIST_OUT=$@ $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_netlist.tcl

ci-equiv: $(PLACED_V)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_V) EQUIV_DIR=$(CI_DIR)/equiv

ci-early: $(LAYOUT_DIR)/$(TOP)_placed.def
	signoff run $(CI_CONFIG) --early $< --out $(CI_DIR)/early

# -----------------------------------------------------------------------------
# All steps, each counted
# -----------------------------------------------------------------------------

ci:
	sh $(ROOT)/scripts/ci_steps.sh $(CI_DIR) \
	  "function checks=$(MAKE) --no-print-directory ci-function" \
	  "synthesis=$(MAKE) --no-print-directory synth" \
	  "reset crossing=$(MAKE) --no-print-directory reset-crossing-check" \
	  "tail stage=$(MAKE) --no-print-directory tail-check" \
	  "head mask=$(MAKE) --no-print-directory arbiter-check" \
	  "keep unit=$(MAKE) --no-print-directory keep-check" \
	  "count mutants=$(MAKE) --no-print-directory count-mutants" \
	  "grade configuration=$(MAKE) --no-print-directory ci-grade" \
	  "placement=$(MAKE) --no-print-directory layout-place" \
	  "placement checks=$(MAKE) --no-print-directory ci-place-check" \
	  "floorplan and scan targets=$(MAKE) --no-print-directory layout-check" \
	  "scan shift=$(MAKE) --no-print-directory scan-check" \
	  "reset state=$(MAKE) --no-print-directory reset-check" \
	  "equivalence=$(MAKE) --no-print-directory ci-equiv" \
	  "early sign-off=$(MAKE) --no-print-directory ci-early"
