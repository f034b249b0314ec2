# =============================================================================
# integration.mk : the hand-off views read by a top, and the models checked
# =============================================================================

INTEGRATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(INTEGRATION_ROOT)/tools/layout.mk

PDK_ROOT           ?= /opt/pdk
INTEGRATION_VIEWS  ?= $(INTEGRATION_ROOT)/build/views
INTEGRATION_KIT    ?= $(INTEGRATION_ROOT)/build/kit
INTEGRATION_CONFIG ?= $(INTEGRATION_ROOT)/signoff/gubbio_zsu.toml
INTEGRATION_DOC    ?= $(INTEGRATION_ROOT)/doc/integration.rst
INTEGRATION_STA    ?= sta
INTEGRATION_THREADS ?= 4
INTEGRATION_SCRIPTS := $(INTEGRATION_ROOT)/scripts/integration

# core_clk periods of the two grades, each timed on the one set of views
INTEGRATION_PERIODS ?= 12.5 10.0

# INTEGRATION_CASE names an edit from tests/cases that is run on a copy of
# the abstract, such as integration_pin_inside.tcl
INTEGRATION_CASE ?=
INTEGRATION_DIR   = $(INTEGRATION_ROOT)/build/integration$(if $(INTEGRATION_CASE),_$(basename $(notdir $(INTEGRATION_CASE))))

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane

INTEGRATION_VIEW_FILES := $(addprefix $(INTEGRATION_VIEWS)/gubbio_zsu,.gds .lef .v _slow.lib _fast.lib) \
                          $(foreach corner,slow fast,$(INTEGRATION_VIEWS)/parasitics/$(corner).spef) \
                          $(INTEGRATION_VIEWS)/model_sdc/gubbio_zsu_func.sdc

.PHONY: integration-check model-check

# A view that is missing fails the check; the views are made by make views.
define integration_views_present
	@for view in $(INTEGRATION_VIEW_FILES); do \
	  test -f $$view || { echo "$(1): no view $$view, run make views"; exit 1; }; \
	done
endef

# =============================================================================
# Integration top
# =============================================================================

# The abstract, the hand-off GDS and both timing models are read by a small
# top that places the block as a macro with a flop at each pin, routes
# every pin and times both corners against the port budgets.
integration-check:
	$(call integration_views_present,integration check)
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)
	@if [ -n "$(INTEGRATION_CASE)" ]; then \
	  tclsh $(abspath $(INTEGRATION_CASE)) $(INTEGRATION_VIEWS)/gubbio_zsu.lef $(INTEGRATION_DIR)/gubbio_zsu.lef; \
	else \
	  cp $(INTEGRATION_VIEWS)/gubbio_zsu.lef $(INTEGRATION_DIR)/; \
	fi
	@status=0; \
	klayout -b -r $(INTEGRATION_SCRIPTS)/gds_outline.py -rd gds=$(INTEGRATION_VIEWS)/gubbio_zsu.gds \
	  -rd config=$(INTEGRATION_CONFIG) -rd root=$(INTEGRATION_ROOT) -rd output=$(INTEGRATION_DIR)/gds_outline.txt \
	  > $(INTEGRATION_DIR)/gds_outline.log 2>&1 || status=1; \
	grep '^gds_outline' $(INTEGRATION_DIR)/gds_outline.log; \
	[ $$status = 0 ] && tclsh $(INTEGRATION_SCRIPTS)/netlists.tcl $(INTEGRATION_DIR)/gubbio_zsu.lef \
	  $(INTEGRATION_VIEWS)/gubbio_zsu_slow.lib $(INTEGRATION_DIR) || status=1; \
	[ $$status = 0 ] && { INTEGRATION_DIR=$(INTEGRATION_DIR) INTEGRATION_DOC=$(INTEGRATION_DOC) \
	  INTEGRATION_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
	  INTEGRATION_TRACKS=$(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl \
	  INTEGRATION_SLOW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(INTEGRATION_VIEWS)/gubbio_zsu_slow.lib" \
	  INTEGRATION_RULES="slow $(RCX_DIR)/rules.openrcx.sky130A.max.calibre fast $(RCX_DIR)/rules.openrcx.sky130A.min.calibre" \
	  $(LAYOUT_ROUTER) -exit -no_init -no_splash -threads $(INTEGRATION_THREADS) $(INTEGRATION_SCRIPTS)/place_route.tcl \
	  > $(INTEGRATION_DIR)/place_route.log 2>&1 || status=1; \
	  grep -e '^integration' -e 'Error' $(INTEGRATION_DIR)/place_route.log; }; \
	for period in $(INTEGRATION_PERIODS); do \
	for corner in slow fast; do \
	  [ $$status = 0 ] || break; \
	  lib=$$( [ $$corner = slow ] && echo sky130_fd_sc_hd__ss_100C_1v60 || echo sky130_fd_sc_hd__ff_n40C_1v95 ); \
	  INTEGRATION_DIR=$(INTEGRATION_DIR) INTEGRATION_DOC=$(INTEGRATION_DOC) INTEGRATION_CORNER=$$corner \
	  INTEGRATION_CORE_PERIOD=$$period \
	  INTEGRATION_CELL_LIBS=$(CELL_LIB_DIR)/$$lib.lib INTEGRATION_MODEL=$(INTEGRATION_VIEWS)/gubbio_zsu_$$corner.lib \
	    $(INTEGRATION_STA) -no_init -exit -threads $(INTEGRATION_THREADS) $(INTEGRATION_SCRIPTS)/timing.tcl \
	    > $(INTEGRATION_DIR)/timing_$${corner}_$$period.log 2>&1 || status=1; \
	  grep -e '^integration' -e '^  ' -e 'Error' $(INTEGRATION_DIR)/timing_$${corner}_$$period.log; \
	done; \
	done; \
	if [ $$status = 0 ]; then echo "integration check PASSED at slow and fast, core_clk $(INTEGRATION_PERIODS) ns"; \
	else echo "integration check FAILED, see $(INTEGRATION_DIR)"; fi; \
	exit $$status

# =============================================================================
# Timing models against the routed block
# =============================================================================

# Each model is read in a wrapper with the block's ports, and the routed
# block with its parasitics, both against the constraints that the models
# were written from. The tolerance, a share of the path behind each
# figure with a floor for the figures' rounding, is derived in the
# integration notes, Section 8.
# MODEL_CHECK_CASE names an edit from tests/cases that is run on a copy of
# the slow model, such as model_check_out_valid.tcl.
MODEL_CHECK_CASE         ?=
MODEL_CHECK_DIR           = $(INTEGRATION_ROOT)/build/model_check$(if $(MODEL_CHECK_CASE),_$(basename $(notdir $(MODEL_CHECK_CASE))))
MODEL_CHECK_SHARE_PCT    ?= 1
MODEL_CHECK_FLOOR_PS     ?= 1
MODEL_CHECK_SCRIPTS      := $(INTEGRATION_ROOT)/scripts/model_check
MODEL_CHECK_SRAM_LIBS     = $(wildcard $(INTEGRATION_KIT)/lib/sky130_sram_*.lib)

model-check:
	$(call integration_views_present,model check)
	@test -n "$(MODEL_CHECK_SRAM_LIBS)" || { echo "model check: no SRAM views in $(INTEGRATION_KIT)/lib"; exit 1; }
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	cp $(INTEGRATION_VIEWS)/gubbio_zsu_fast.lib $(MODEL_CHECK_DIR)/
	@if [ -n "$(MODEL_CHECK_CASE)" ]; then \
	  tclsh $(abspath $(MODEL_CHECK_CASE)) $(INTEGRATION_VIEWS)/gubbio_zsu_slow.lib $(MODEL_CHECK_DIR)/gubbio_zsu_slow.lib; \
	else \
	  cp $(INTEGRATION_VIEWS)/gubbio_zsu_slow.lib $(MODEL_CHECK_DIR)/; \
	fi
	tclsh $(INTEGRATION_SCRIPTS)/netlists.tcl $(INTEGRATION_VIEWS)/gubbio_zsu.lef \
	  $(MODEL_CHECK_DIR)/gubbio_zsu_slow.lib $(MODEL_CHECK_DIR)
	@status=0; \
	for period in $(INTEGRATION_PERIODS); do \
	for corner in slow fast; do \
	  lib=$$( [ $$corner = slow ] && echo sky130_fd_sc_hd__ss_100C_1v60 || echo sky130_fd_sc_hd__ff_n40C_1v95 ); \
	  for side in block model; do \
	    libs=$$( [ $$side = block ] && echo "$(CELL_LIB_DIR)/$$lib.lib $(MODEL_CHECK_SRAM_LIBS)" \
	                                 || echo "$(MODEL_CHECK_DIR)/gubbio_zsu_$$corner.lib" ); \
	    MODEL_CHECK_CORNER=$$corner MODEL_CHECK_SIDE=$$side MODEL_CHECK_VIEWS=$(INTEGRATION_VIEWS) \
	    MODEL_CHECK_LIBS="$$libs" MODEL_CHECK_WRAPPER=$(MODEL_CHECK_DIR)/gubbio_zsu_wrap.v \
	    MODEL_CHECK_PERIOD=$$period MODEL_CHECK_OUT=$(MODEL_CHECK_DIR)/$${side}_$${corner}_$$period.csv \
	      $(INTEGRATION_STA) -no_init -exit -threads $(INTEGRATION_THREADS) $(MODEL_CHECK_SCRIPTS)/port_timing.tcl \
	      > $(MODEL_CHECK_DIR)/$${side}_$${corner}_$$period.log 2>&1 \
	      || { status=1; tail -n 5 $(MODEL_CHECK_DIR)/$${side}_$${corner}_$$period.log; }; \
	  done; \
	done; \
	done; \
	[ $$status = 0 ] && tclsh $(MODEL_CHECK_SCRIPTS)/compare.tcl $(MODEL_CHECK_SHARE_PCT) $(MODEL_CHECK_FLOOR_PS) \
	  $(foreach period,$(INTEGRATION_PERIODS),$(foreach corner,slow fast,$(corner)@$(period) \
	    $(MODEL_CHECK_DIR)/block_$(corner)_$(period).csv $(MODEL_CHECK_DIR)/model_$(corner)_$(period).csv)) \
	  | tee $(MODEL_CHECK_DIR)/compare.txt || status=1; \
	grep -q '^model check PASSED' $(MODEL_CHECK_DIR)/compare.txt 2>/dev/null || status=1; \
	exit $$status
