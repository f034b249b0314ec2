# =============================================================================
# closure.mk : RC correlation, stage margins and clock figures
# =============================================================================

CLOSURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CLOSURE_ROOT)/tools/layout.mk

PDK_ROOT         ?= /opt/pdk
CLOSURE_DIR      ?= $(CLOSURE_ROOT)/build/closure
CLOSURE_KIT      ?= $(CLOSURE_ROOT)/build/kit
CLOSURE_RESULTS  ?= $(CLOSURE_ROOT)/build/layout/results/sky130hd/gubbio_zsu/base
CLOSURE_SIGNOFF  ?= $(CLOSURE_ROOT)/build/signoff/gubbio_zsu_100
CLOSURE_THREADS  ?= 4
CLOSURE_OPENROAD ?= openroad
CLOSURE_SCRIPTS  := $(CLOSURE_ROOT)/scripts/closure

CLOSURE_LEFS      = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                    $(wildcard $(CLOSURE_KIT)/lef/*.lef)
CLOSURE_SLOW_LIBS = $(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)
CLOSURE_FAST_LIBS = $(KIT_FAST_LIB) $(KIT_SRAM_LIBS)

# The flow estimates with the platform's layer values until it has a file
# of its own
CLOSURE_LAYER_RC ?= $(or $(wildcard $(CLOSURE_ROOT)/flow/layer_rc.tcl),$(FLOW_HOME)/platforms/sky130hd/setRC.tcl)

# Sign-off's extraction rules, max at the slow corner and min at the fast
#                  corner:rules
CLOSURE_CORNERS ?= slow:max fast:min
closure_corner_rc = $(patsubst $(1):%,%,$(filter $(1):%,$(CLOSURE_CORNERS)))
CLOSURE_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# $(call closure_run,TOOL,SCRIPT,LOG,VARIABLES)
closure_run = env $(4) $(1) -exit -no_init -threads $(CLOSURE_THREADS) $(2) > $(3) 2>&1 \
	|| { tail -n 20 $(3); echo "closure: $(notdir $(2)) failed, see $(3)"; exit 1; }

.PHONY: closure closure-extract closure-rc-inputs closure-rc closure-stages closure-reference closure-margins \
        closure-margin-check closure-margin-table closure-clocks-inputs closure-clocks closure-ports

closure: closure-rc closure-margins closure-clocks closure-ports

# =============================================================================
# Extraction of the routed block
# =============================================================================

CLOSURE_ROUTED_DEF ?= $(CLOSURE_ROOT)/build/layout/final/gubbio_zsu.def
CLOSURE_EXTRACT    := $(CLOSURE_DIR)/extract

# One session for each set of rules, as sign-off runs them. The files are
# kept while they are newer than the DEF.
CLOSURE_EXTRACTED = $(foreach corner,slow fast,$(CLOSURE_EXTRACT)/$(call closure_corner_rc,$(corner)).spef)

closure-extract:
	@test -f $(CLOSURE_ROUTED_DEF) || { echo "closure: no routed DEF $(CLOSURE_ROUTED_DEF)"; exit 1; }
	@fresh=1; for spef in $(CLOSURE_EXTRACTED); do \
	  [ $$spef -nt $(CLOSURE_ROUTED_DEF) ] || fresh=0; \
	done; \
	if [ $$fresh = 1 ] && grep -qx 'def $(abspath $(CLOSURE_ROUTED_DEF))' $(CLOSURE_EXTRACT)/source.txt 2>/dev/null; then \
	  echo "closure: extraction of $(CLOSURE_ROUTED_DEF) is up to date"; exit 0; \
	fi; \
	set -e; rm -rf $(CLOSURE_EXTRACT); mkdir -p $(CLOSURE_EXTRACT); \
	$(foreach rc,$(sort $(foreach corner,slow fast,$(call closure_corner_rc,$(corner)))), \
	  $(call closure_run,$(CLOSURE_OPENROAD),$(CLOSURE_SCRIPTS)/extract.tcl,$(CLOSURE_EXTRACT)/$(rc).log, \
	    CLOSURE_LEFS="$(CLOSURE_LEFS)" CLOSURE_DEF=$(abspath $(CLOSURE_ROUTED_DEF)) \
	    CLOSURE_RULES=$(call CLOSURE_RULES,$(rc)) CLOSURE_RC=$(rc) CLOSURE_OUT_DIR=$(CLOSURE_EXTRACT)); \
	  grep '^extract:' $(CLOSURE_EXTRACT)/$(rc).log;) \
	echo 'def $(abspath $(CLOSURE_ROUTED_DEF))' > $(CLOSURE_EXTRACT)/source.txt

# =============================================================================
# RC correlation
# =============================================================================

CLOSURE_GRT_DB     ?= $(CLOSURE_RESULTS)/5_1_grt.odb
CLOSURE_MIN_LENGTH ?= 100
CLOSURE_RC_JUDGED  ?= slow
CLOSURE_RC_DIR     := $(CLOSURE_DIR)/rc

CLOSURE_ESTIMATE = CLOSURE_DB=$(abspath $(CLOSURE_GRT_DB)) \
                   CLOSURE_SLOW_LIBS="$(CLOSURE_SLOW_LIBS)" CLOSURE_FAST_LIBS="$(CLOSURE_FAST_LIBS)" \
                   CLOSURE_OUT_DIR=$(CLOSURE_RC_DIR)
CLOSURE_COMPARE  = CLOSURE_RC_DIR=$(CLOSURE_RC_DIR) CLOSURE_EXTRACT_DIR=$(CLOSURE_EXTRACT) \
                   CLOSURE_LAYER_RC=$(CLOSURE_LAYER_RC) CLOSURE_MIN_LENGTH=$(CLOSURE_MIN_LENGTH) \
                   CLOSURE_RC_CORNERS="$(subst :, ,$(CLOSURE_CORNERS))" \
                   CLOSURE_RC_JUDGED=$(CLOSURE_RC_JUDGED) CLOSURE_GRT_DB=$(abspath $(CLOSURE_GRT_DB)) \
                   CLOSURE_ROUTED_DEF=$(abspath $(CLOSURE_ROUTED_DEF))

# The flow's values and a basis for the fit, the fit, the fitted values,
# then the report, which fails where the flow's values miss the targets
closure-rc-inputs:
	@test -f $(CLOSURE_GRT_DB) || { echo "closure: no global-route database $(CLOSURE_GRT_DB)"; exit 1; }

closure-rc: closure-rc-inputs closure-extract
	rm -rf $(CLOSURE_RC_DIR)
	mkdir -p $(CLOSURE_RC_DIR)
	@$(call closure_run,$(LAYOUT_ROUTER),$(CLOSURE_SCRIPTS)/estimate.tcl,$(CLOSURE_RC_DIR)/estimate_flow.log, \
	  $(CLOSURE_ESTIMATE) CLOSURE_LAYER_RC=$(CLOSURE_LAYER_RC) CLOSURE_NAME=flow CLOSURE_BASIS=1)
	$(CLOSURE_COMPARE) tclsh $(CLOSURE_SCRIPTS)/rc_correlate.tcl fit
	rm -f $(CLOSURE_RC_DIR)/basis_*_fast.spef
	@$(call closure_run,$(LAYOUT_ROUTER),$(CLOSURE_SCRIPTS)/estimate.tcl,$(CLOSURE_RC_DIR)/estimate_fitted.log, \
	  $(CLOSURE_ESTIMATE) CLOSURE_LAYER_RC=$(CLOSURE_RC_DIR)/layer_rc.tcl CLOSURE_NAME=fitted CLOSURE_BASIS=0)
	$(CLOSURE_COMPARE) tclsh $(CLOSURE_SCRIPTS)/rc_correlate.tcl report

# =============================================================================
# Stage timing and margins
# =============================================================================

# Each saved stage is timed in every sign-off mode at both corners, with
# the parasitics that the flow sees there. Detailed routing is extracted
# by the router with sign-off's rules.
#                stage  database     parasitics      tree built
CLOSURE_STAGES ?= place 3_place.odb  placement       0 \
                  cts   4_cts.odb    placement       1 \
                  grt   5_1_grt.odb  global_routing  1 \
                  route 5_route.odb  extract         1
CLOSURE_MODES  ?= func capture shift
CLOSURE_TIMING ?= $(CLOSURE_DIR)/timing

# The flow's repair margins, which no endpoint that fails at sign-off may
# meet, stand in a table that the flow reads, and make closure-margin-table
# writes it from the measurement. The stages are timed at the build's
# period against the sign-off run of the grade that it was built for.
CLOSURE_MARGINS     ?= $(CLOSURE_ROOT)/flow/stage_margins.tsv
CLOSURE_CORE_PERIOD ?= $(CORE_PERIOD)
CLOSURE_BUILD        ?= $(shell git -C $(CLOSURE_ROOT) describe --tags --always --dirty 2>/dev/null)

# Sign-off's own endpoint slacks where a whole run has left them, else the
# final layout timed here in the same way, with the extracted parasitics
CLOSURE_SIGNOFF_CORNERS ?= slow ss_100C_1v60 fast ff_n40C_1v95
CLOSURE_REFERENCE       ?= $(if $(wildcard $(CLOSURE_SIGNOFF)/timing/func/*/sta.tsv),signoff,own)

closure_corner_libs = $(if $(filter slow,$(1)),$(CLOSURE_SLOW_LIBS),$(CLOSURE_FAST_LIBS))

closure-stages:
	rm -rf $(CLOSURE_TIMING)
	@set -e; set -- $(CLOSURE_STAGES); \
	while [ $$# -ge 4 ]; do \
	  stage=$$1; database=$$2; parasitics=$$3; tree=$$4; shift 4; \
	  case $$database in /*) ;; *) database=$(CLOSURE_RESULTS)/$$database;; esac; \
	  test -f $$database || { echo "closure: no database $$database for the $$stage stage"; exit 1; }; \
	  mkdir -p $(CLOSURE_TIMING)/$$stage; \
	  for mode in $(CLOSURE_MODES); do \
	    $(foreach corner,slow fast, \
	      source=$$parasitics; \
	      if [ $$parasitics = extract ]; then \
	        source="extract $(call CLOSURE_RULES,$(call closure_corner_rc,$(corner))) $(CLOSURE_TIMING)/$$stage/$(corner).spef"; \
	      fi; \
	      echo "closure: $$stage $$mode $(corner)"; \
	      $(call closure_run,$(LAYOUT_ROUTER),$(CLOSURE_SCRIPTS)/stage_timing.tcl, \
	        $(CLOSURE_TIMING)/$$stage/$${mode}_$(corner).log, \
	        CLOSURE_DB=$$database CLOSURE_LIBS="$(call closure_corner_libs,$(corner))" \
	        CLOSURE_PARASITICS="$$source" CLOSURE_LAYER_RC=$(CLOSURE_LAYER_RC) CLOSURE_TREE=$$tree \
	        CLOSURE_ROOT=$(CLOSURE_ROOT) CLOSURE_SDC=$(CLOSURE_ROOT)/constraints/gubbio_zsu_$$mode.sdc \
	        CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) \
	        CLOSURE_OUT=$(CLOSURE_TIMING)/$$stage/$${mode}_$(corner).slack);) \
	  done; \
	done

# Reference timing of the final layout, only where sign-off has not run
closure-reference: $(if $(filter own,$(CLOSURE_REFERENCE)),closure-extract)
	rm -rf $(CLOSURE_TIMING)/reference
	mkdir -p $(CLOSURE_TIMING)/reference
	@set -e; for mode in $(CLOSURE_MODES); do \
	  $(foreach corner,slow fast, \
	    echo "closure: reference $$mode $(corner)"; \
	    $(call closure_run,$(CLOSURE_OPENROAD),$(CLOSURE_SCRIPTS)/stage_timing.tcl, \
	      $(CLOSURE_TIMING)/reference/$${mode}_$(corner).log, \
	      CLOSURE_LEFS="$(CLOSURE_LEFS)" CLOSURE_DEF=$(abspath $(CLOSURE_ROUTED_DEF)) \
	      CLOSURE_LIBS="$(call closure_corner_libs,$(corner))" \
	      CLOSURE_PARASITICS="spef $(CLOSURE_EXTRACT)/$(call closure_corner_rc,$(corner)).spef" \
	      CLOSURE_TREE=1 CLOSURE_ROOT=$(CLOSURE_ROOT) \
	      CLOSURE_SDC=$(CLOSURE_ROOT)/constraints/gubbio_zsu_$$mode.sdc \
	      CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) \
	      CLOSURE_OUT=$(CLOSURE_TIMING)/reference/$${mode}_$(corner).slack);) \
	done

# $(call closure_margins_run,WRITE), WRITE 1 to write the margin table
closure_margins_run = mkdir -p $(CLOSURE_DIR) && \
	CLOSURE_TIMING=$(CLOSURE_TIMING) CLOSURE_STAGES="$(CLOSURE_STAGES)" CLOSURE_MODES="$(CLOSURE_MODES)" \
	  CLOSURE_REFERENCE=$(CLOSURE_REFERENCE) CLOSURE_SIGNOFF=$(CLOSURE_SIGNOFF) \
	  CLOSURE_SIGNOFF_CORNERS="$(CLOSURE_SIGNOFF_CORNERS)" \
	  CLOSURE_MARGINS=$(abspath $(CLOSURE_MARGINS)) CLOSURE_MARGINS_WRITE=$(1) \
	  CLOSURE_COMMAND="make closure-margin-table" CLOSURE_BUILD="$(CLOSURE_BUILD)" \
	  CLOSURE_MARGINS_REPORT=$(CLOSURE_DIR)/margins.rpt tclsh $(CLOSURE_SCRIPTS)/margins.tcl

closure-margins: closure-stages $(if $(filter own,$(CLOSURE_REFERENCE)),closure-reference)
	$(call closure_margins_run,0)

# Both read the stage timing that closure-margins left, without timing
# again. CLOSURE_MARGINS may name another table, such as
# tests/cases/stage_margins_under.tsv, which the check must refuse.
closure-margin-check:
	$(call closure_margins_run,0)

closure-margin-table:
	$(call closure_margins_run,1)

# =============================================================================
# Clock figures
# =============================================================================

# After the tree with the flow's estimates, and on the final layout with
# the extracted parasitics
CLOSURE_CTS_DB ?= $(CLOSURE_RESULTS)/4_cts.odb
CLOSURE_CLOCKS := $(CLOSURE_DIR)/clocks

closure-clocks-inputs:
	@test -f $(CLOSURE_CTS_DB) || { echo "closure: no clock-tree database $(CLOSURE_CTS_DB)"; exit 1; }

closure-clocks: closure-clocks-inputs closure-extract
	rm -rf $(CLOSURE_CLOCKS)
	mkdir -p $(CLOSURE_CLOCKS)
	@set -e; $(foreach corner,slow fast, \
	  $(call closure_run,$(LAYOUT_ROUTER),$(CLOSURE_SCRIPTS)/clock_figures.tcl,$(CLOSURE_CLOCKS)/cts_$(corner).log, \
	    CLOSURE_DB=$(abspath $(CLOSURE_CTS_DB)) CLOSURE_LIBS="$(call closure_corner_libs,$(corner))" \
	    CLOSURE_PARASITICS=placement CLOSURE_LAYER_RC=$(CLOSURE_LAYER_RC) CLOSURE_TREE=1 \
	    CLOSURE_ROOT=$(CLOSURE_ROOT) CLOSURE_SDC=$(CLOSURE_ROOT)/constraints/gubbio_zsu_func.sdc \
	    CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) CLOSURE_OUT=$(CLOSURE_CLOCKS)/cts_$(corner).clocks); \
	  $(call closure_run,$(CLOSURE_OPENROAD),$(CLOSURE_SCRIPTS)/clock_figures.tcl,$(CLOSURE_CLOCKS)/final_$(corner).log, \
	    CLOSURE_LEFS="$(CLOSURE_LEFS)" CLOSURE_DEF=$(abspath $(CLOSURE_ROUTED_DEF)) \
	    CLOSURE_LIBS="$(call closure_corner_libs,$(corner))" \
	    CLOSURE_PARASITICS="spef $(CLOSURE_EXTRACT)/$(call closure_corner_rc,$(corner)).spef" CLOSURE_TREE=1 \
	    CLOSURE_ROOT=$(CLOSURE_ROOT) CLOSURE_SDC=$(CLOSURE_ROOT)/constraints/gubbio_zsu_func.sdc \
	    CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) CLOSURE_OUT=$(CLOSURE_CLOCKS)/final_$(corner).clocks);)
	CLOSURE_CLOCKS_DIR=$(CLOSURE_CLOCKS) CLOSURE_CLOCK_LAYOUTS="cts final" tclsh $(CLOSURE_SCRIPTS)/clocks_report.tcl

# =============================================================================
# Port paths
# =============================================================================

# Setup and hold slack of each port path in func on the final layout, with
# the hold cells on the worst paths, at the build's period
CLOSURE_PORTS      := $(CLOSURE_DIR)/ports
CLOSURE_HOLD_CELLS  = $(shell cat $(CLOSURE_KIT)/hold_fix.txt)

closure-ports: closure-extract
	rm -rf $(CLOSURE_PORTS)
	mkdir -p $(CLOSURE_PORTS)
	@set -e; $(foreach corner,slow fast, \
	  $(call closure_run,$(CLOSURE_OPENROAD),$(CLOSURE_SCRIPTS)/port_paths.tcl,$(CLOSURE_PORTS)/ports_$(corner).log, \
	    CLOSURE_LEFS="$(CLOSURE_LEFS)" CLOSURE_DEF=$(abspath $(CLOSURE_ROUTED_DEF)) \
	    CLOSURE_LIBS="$(call closure_corner_libs,$(corner))" \
	    CLOSURE_PARASITICS="spef $(CLOSURE_EXTRACT)/$(call closure_corner_rc,$(corner)).spef" CLOSURE_TREE=1 \
	    CLOSURE_ROOT=$(CLOSURE_ROOT) CLOSURE_SDC=$(CLOSURE_ROOT)/constraints/gubbio_zsu_func.sdc \
	    CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) CLOSURE_HOLD_CELLS="$(CLOSURE_HOLD_CELLS)" \
	    CLOSURE_OUT=$(CLOSURE_PORTS)/ports_$(corner).csv);)
	CLOSURE_PORTS_DIR=$(CLOSURE_PORTS) CLOSURE_CORE_PERIOD=$(CLOSURE_CORE_PERIOD) tclsh $(CLOSURE_SCRIPTS)/port_paths_report.tcl
