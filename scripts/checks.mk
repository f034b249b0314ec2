# =============================================================================
# checks.mk : scan shift and reset checks on gate netlists
# =============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

PDK_ROOT        ?= /opt/pdk
CHECKS_DIR      ?= $(CHECKS_ROOT)/build/checks
CHECKS_KIT      ?= $(CHECKS_ROOT)/build/kit
CHECKS_LAYOUT   ?= $(CHECKS_ROOT)/build/layout
CHECKS_THREADS  ?= 4
CHECKS_OPENROAD ?= openroad
CHECKS_STA      ?= sta
CHECKS_YOSYS    ?= yosys

CHECKS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
              $(wildcard $(CHECKS_KIT)/lef/*.lef)

CHECKS_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(foreach lef,$(wildcard $(CHECKS_KIT)/lef/*.lef), \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(basename $(notdir $(lef))).v)

CHECKS_NETLIST_STEP = CHECK_LEFS="$(CHECKS_LEFS)" $(CHECKS_OPENROAD) -no_splash -no_init -exit

.PHONY: scan-check reset-check reset-check-synth reset-check-placed

# =============================================================================
# Scan shift
# =============================================================================

# SCAN_CASE names a Tcl edit from tests/cases that is applied to the
# database before the netlist is written, such as scan_cut_link.tcl.
SCAN_DEF    ?= $(CHECKS_LAYOUT)/gubbio_zsu_placed.def
SCAN_RECORD ?= $(CHECKS_LAYOUT)/logs/sky130hd/gubbio_zsu/base/3_3_place_gp.log
SCAN_CASE   ?=
SCAN_DIR     = $(CHECKS_DIR)/scan$(if $(SCAN_CASE),_$(basename $(notdir $(SCAN_CASE))))

# The netlist step fails on a chain that differs from the record, but the
# simulation still runs, so that a broken chain shows in both.
scan-check: $(abspath $(SCAN_DEF))
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_RECORD) || { echo "scan check: no stitching record $(SCAN_RECORD)"; exit 1; }
	@status=0; \
	CHECK_DEF=$(abspath $(SCAN_DEF)) CHECK_RECORD=$(abspath $(SCAN_RECORD)) CHECK_CASE=$(abspath $(SCAN_CASE)) \
	CHECK_LENGTHS=$(SCAN_DIR)/lengths.txt CHECK_REPORT=$(SCAN_DIR)/chains.rpt \
	CHECK_NETLIST=$(SCAN_DIR)/gubbio_zsu.v \
	  $(CHECKS_NETLIST_STEP) $(CHECKS_ROOT)/scripts/scan_shift/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { status=1; grep -e '^scan ' -e 'Error' $(SCAN_DIR)/netlist.log; }; \
	test -f $(SCAN_DIR)/chains.rpt && cat $(SCAN_DIR)/chains.rpt; \
	if [ -f $(SCAN_DIR)/gubbio_zsu.v ] && [ -f $(SCAN_DIR)/lengths.txt ]; then \
	  ( $(call gate_simulation,$(SCAN_DIR),scan_shift_tb,$(SCAN_DIR)/gubbio_zsu.v \
	      $(CHECKS_ROOT)/scripts/scan_shift/scan_shift_tb.sv,$(CHECKS_MODELS),+lengths=$(SCAN_DIR)/lengths.txt) ) \
	    || status=1; \
	else status=1; fi; \
	grep -q '^scan shift PASSED' $(SCAN_DIR)/scan_shift_tb.log 2>/dev/null || status=1; \
	if [ $$status -ne 0 ]; then echo "scan check FAILED, see $(SCAN_DIR)"; fi; \
	exit $$status

# =============================================================================
# Reset
# =============================================================================

# The placed run reads the DEF of the scan check. RESET_CASE names a Tcl
# edit from tests/cases, such as reset_out_valid.tcl, applied to a copy
# of each netlist.
RESET_SYNTH ?= $(CHECKS_ROOT)/build/synth/gubbio_zsu.v
RESET_DEF   ?= $(SCAN_DEF)
RESET_CASE  ?=
RESET_DIR    = $(CHECKS_DIR)/reset_$(1)$(if $(RESET_CASE),_$(basename $(notdir $(RESET_CASE))))

# $(call reset_run,STAGE,SOURCE)
define reset_run
	rm -rf $(call RESET_DIR,$(1))
	mkdir -p $(call RESET_DIR,$(1))
	@if [ -n "$(RESET_CASE)" ] || [ "$(suffix $(2))" = ".def" ]; then \
	  CHECK_SOURCE=$(2) CHECK_CASE=$(abspath $(RESET_CASE)) CHECK_NETLIST=$(call RESET_DIR,$(1))/gubbio_zsu.v \
	    $(CHECKS_NETLIST_STEP) $(CHECKS_ROOT)/scripts/reset_check/reset_netlist.tcl \
	    > $(call RESET_DIR,$(1))/netlist.log 2>&1 \
	  || { tail -n 20 $(call RESET_DIR,$(1))/netlist.log; exit 1; }; \
	  grep -e '^reset ' $(call RESET_DIR,$(1))/netlist.log || true; \
	else \
	  ln -s $(2) $(call RESET_DIR,$(1))/gubbio_zsu.v; \
	fi
	@status=0; \
	( $(call gate_simulation,$(call RESET_DIR,$(1)),reset_check_tb,$(call RESET_DIR,$(1))/gubbio_zsu.v \
	    $(CHECKS_ROOT)/scripts/reset_check/reset_check_tb.sv,$(CHECKS_MODELS)) ) || status=1; \
	grep -q '^reset check PASSED' $(call RESET_DIR,$(1))/reset_check_tb.log || status=1; \
	if [ $$status -ne 0 ]; then echo "reset check FAILED on the $(1) netlist, see $(call RESET_DIR,$(1))"; fi; \
	exit $$status
endef

reset-check-synth: $(abspath $(RESET_SYNTH))
	$(call reset_run,synth,$(abspath $(RESET_SYNTH)))

reset-check-placed: $(abspath $(RESET_DEF))
	$(call reset_run,placed,$(abspath $(RESET_DEF)))

reset-check: reset-check-synth reset-check-placed

# =============================================================================
# Tail stage
# =============================================================================

# The stage runs alone against the filter equation on random samples and
# coefficients. TAIL_CASE names a sed edit from tests/cases, such as
# tail_carry_dropped.sed, applied to a copy of the stage.
TAIL_RTL    ?= $(CHECKS_ROOT)/rtl/zsu_tail_stage.v
TAIL_CASE   ?=
TAIL_CYCLES ?= 2000000
TAIL_DIR     = $(CHECKS_DIR)/tail$(if $(TAIL_CASE),_$(basename $(notdir $(TAIL_CASE))))

.PHONY: tail-check

tail-check:
	rm -rf $(TAIL_DIR)
	mkdir -p $(TAIL_DIR)
	@stage=$(abspath $(TAIL_RTL)); \
	if [ -n "$(TAIL_CASE)" ]; then \
	  stage=$(TAIL_DIR)/zsu_tail_stage.v; \
	  sed -f $(abspath $(TAIL_CASE)) $(abspath $(TAIL_RTL)) > $$stage || exit 1; \
	  if cmp -s $$stage $(abspath $(TAIL_RTL)); then echo "tail check: the case $(TAIL_CASE) changed nothing"; exit 1; fi; \
	fi; \
	status=0; \
	( $(call rtl_simulation,$(TAIL_DIR),tail_stage_tb,$$stage $(CHECKS_ROOT)/rtl/zsu_clock_gate.v \
	    $(CHECKS_ROOT)/scripts/tail_stage/tail_stage_tb.sv,$(CHECKS_MODELS),+cycles=$(TAIL_CYCLES)) ) || status=1; \
	grep -q '^tail stage check PASSED' $(TAIL_DIR)/tail_stage_tb.log 2>/dev/null || status=1; \
	if [ $$status -ne 0 ]; then echo "tail stage check FAILED, see $(TAIL_DIR)"; fi; \
	exit $$status

# =============================================================================
# Reset crossing
# =============================================================================

# RESET_CROSSING_RTL names an RTL folder that is mapped to cells and checked
# in place of the netlist. RESET_CROSSING_CASE names a Tcl edit from
# tests/cases, such as reset_crossing_ready.tcl, applied after linking.
RESET_CROSSING_NETLIST ?= $(SYNTH_NETLIST)
RESET_CROSSING_RTL     ?=
RESET_CROSSING_CASE    ?=
RESET_CROSSING_DIR      = $(CHECKS_DIR)/reset_crossing$(if $(RESET_CROSSING_RTL),_rtl)$(if $(RESET_CROSSING_CASE),_$(basename $(notdir $(RESET_CROSSING_CASE))))
RESET_CROSSING_SOURCE   = $(if $(RESET_CROSSING_RTL),$(wildcard $(abspath $(RESET_CROSSING_RTL))/*.v),$(abspath $(RESET_CROSSING_NETLIST)))

RESET_CROSSING_LIBS = CHECK_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                      CHECK_MACRO_LIBS="$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib)"

.PHONY: reset-crossing-check

reset-crossing-check: $(RESET_CROSSING_SOURCE)
	rm -rf $(RESET_CROSSING_DIR)
	mkdir -p $(RESET_CROSSING_DIR)
	@status=0; netlist=$(abspath $(RESET_CROSSING_NETLIST)); \
	if [ -n "$(RESET_CROSSING_RTL)" ]; then \
	  netlist=$(RESET_CROSSING_DIR)/gubbio_zsu.v; \
	  $(RESET_CROSSING_LIBS) CHECK_RTL_DIR=$(abspath $(RESET_CROSSING_RTL)) CHECK_NETLIST=$$netlist \
	    $(CHECKS_YOSYS) -q -l $(RESET_CROSSING_DIR)/rtl_netlist.log \
	    -c $(CHECKS_ROOT)/scripts/reset_crossing/rtl_netlist.tcl > /dev/null 2>&1 \
	  || { status=1; tail -n 20 $(RESET_CROSSING_DIR)/rtl_netlist.log; }; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  $(RESET_CROSSING_LIBS) CHECK_NETLIST=$$netlist CHECK_CASE=$(abspath $(RESET_CROSSING_CASE)) \
	  CHECK_REPORT=$(RESET_CROSSING_DIR)/registers.rpt \
	    $(CHECKS_STA) -no_splash -exit $(CHECKS_ROOT)/scripts/reset_crossing/reset_crossing.tcl \
	    > $(RESET_CROSSING_DIR)/check.log 2>&1 || status=1; \
	  grep -e '^reset crossing' -e 'Error' $(RESET_CROSSING_DIR)/check.log; \
	fi; \
	grep -q '^reset crossing PASSED' $(RESET_CROSSING_DIR)/check.log 2>/dev/null || status=1; \
	if [ $$status -ne 0 ]; then echo "reset crossing check FAILED, see $(RESET_CROSSING_DIR)"; fi; \
	exit $$status

# =============================================================================
# Base layers of a metal revision
# =============================================================================

# Only mcon, met1 to met4 and their vias may differ between LAYER_BASE and
# LAYER_REVISION. The library cells and their places in the top must be the
# same. LAYER_CASE names an edit from tests/cases, such as
# layer_li1_added.py, that is applied to a copy of the base, which then
# stands as the revision.
LAYER_BASE       ?= $(CHECKS_ROOT)/build/layout/final/gubbio_zsu.gds
LAYER_REVISION   ?=
LAYER_CASE       ?=
LAYER_TOP        ?= gubbio_zsu
LAYER_PYTHON     ?= $(or $(PYTHON_EXE),python3)
LAYER_PROPERTIES ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
LAYER_DIR         = $(CHECKS_DIR)/layers$(if $(LAYER_CASE),_$(basename $(notdir $(LAYER_CASE))))

.PHONY: layer-check

layer-check:
	rm -rf $(LAYER_DIR)
	mkdir -p $(LAYER_DIR)
	@revision=$(abspath $(LAYER_REVISION)); \
	if [ -n "$(LAYER_CASE)" ]; then \
	  revision=$(LAYER_DIR)/revision.gds; \
	  $(LAYER_PYTHON) $(abspath $(LAYER_CASE)) $(abspath $(LAYER_BASE)) $(LAYER_TOP) $$revision \
	    || { echo "layer check: the case $(LAYER_CASE) did not run"; exit 1; }; \
	fi; \
	test -n "$$revision" || { echo "layer check: neither LAYER_REVISION nor LAYER_CASE is given"; exit 1; }; \
	status=0; \
	$(LAYER_PYTHON) $(CHECKS_ROOT)/scripts/layers/layer_check.py --properties $(LAYER_PROPERTIES) \
	  --threads $(CHECKS_THREADS) $(abspath $(LAYER_BASE)) $$revision $(LAYER_TOP) \
	  > $(LAYER_DIR)/layer_check.log 2>&1 || status=$$?; \
	cat $(LAYER_DIR)/layer_check.log; \
	grep -q '^layer check PASSED' $(LAYER_DIR)/layer_check.log || status=1; \
	exit $$status

# =============================================================================
# Descriptor arbiter
# =============================================================================

# ARBITER_RTL names another folder that holds zsu_desc_arbiter.v and
# zsu_clock_gate.v, such as a copy with a changed head mask.
ARBITER_RTL  ?= $(CHECKS_ROOT)/rtl
ARBITER_SEED ?= 1
ARBITER_DIR   = $(CHECKS_DIR)/arbiter

ARBITER_SOURCES = $(abspath $(ARBITER_RTL))/zsu_clock_gate.v \
                  $(abspath $(ARBITER_RTL))/zsu_desc_arbiter.v \
                  $(CHECKS_ROOT)/tb/zsu_desc_arbiter_check.sv \
                  $(CHECKS_ROOT)/tb/zsu_desc_arbiter_tb.sv

.PHONY: arbiter-check

arbiter-check: $(ARBITER_SOURCES)
	rm -rf $(ARBITER_DIR)
	mkdir -p $(ARBITER_DIR)
	@status=0; \
	( $(call gate_simulation,$(ARBITER_DIR),zsu_desc_arbiter_tb,$(ARBITER_SOURCES),$(CHECKS_MODELS),+seed=$(ARBITER_SEED)) ) \
	  || status=1; \
	grep -q '^desc arbiter check PASSED' $(ARBITER_DIR)/zsu_desc_arbiter_tb.log || status=1; \
	if [ $$status -ne 0 ]; then echo "arbiter check FAILED, see $(ARBITER_DIR)"; fi; \
	exit $$status

# =============================================================================
# Keep unit baseline
# =============================================================================

# KEEP_RTL names another folder that holds zsu_keep.v and zsu_clock_gate.v,
# such as a copy with a changed group write enable.
KEEP_RTL  ?= $(CHECKS_ROOT)/rtl
KEEP_SEED ?= 1
KEEP_DIR   = $(CHECKS_DIR)/keep

KEEP_SOURCES = $(abspath $(KEEP_RTL))/zsu_clock_gate.v \
               $(abspath $(KEEP_RTL))/zsu_keep.v \
               $(CHECKS_ROOT)/tb/zsu_keep_baseline_tb.sv

.PHONY: keep-check

keep-check: $(KEEP_SOURCES)
	rm -rf $(KEEP_DIR)
	mkdir -p $(KEEP_DIR)
	@status=0; \
	( $(call rtl_simulation,$(KEEP_DIR),zsu_keep_baseline_tb,$(KEEP_SOURCES),$(CHECKS_MODELS),+seed=$(KEEP_SEED)) ) \
	  || status=1; \
	grep -q '^keep baseline check PASSED' $(KEEP_DIR)/zsu_keep_baseline_tb.log || status=1; \
	if [ $$status -ne 0 ]; then echo "keep check FAILED, see $(KEEP_DIR)"; fi; \
	exit $$status

# =============================================================================
# Descriptor count mutants
# =============================================================================

# Each edit of COUNT_EDITS changes one line of the descriptor count in a copy
# of the RTL, and the testbench's COUNT_RUN run must fail on every copy and
# pass on the copy with no edit. tests/cases/count_mutants_noop.txt holds an
# edit that changes nothing, on which the check fails. A run that prints no
# verdict fails the check. The logs are cut to their BENCH lines.
COUNT_EDITS ?= $(CHECKS_ROOT)/tests/cases/count_mutants.txt
COUNT_RUN   ?= overflow
COUNT_DIR    = $(CHECKS_DIR)/$(basename $(notdir $(COUNT_EDITS)))

.PHONY: count-mutants

count-mutants: $(COUNT_EDITS) $(CHECKS_ROOT)/scripts/count_mutants/apply_edits.py
	rm -rf $(COUNT_DIR)
	mkdir -p $(COUNT_DIR)
	@python3 $(CHECKS_ROOT)/scripts/count_mutants/apply_edits.py $(abspath $(COUNT_EDITS)) $(CHECKS_ROOT) $(COUNT_DIR) \
	  || { echo "count mutants FAILED: the edits did not apply"; exit 1; }
	@status=0; edits=0; caught=0; \
	while IFS='	' read -r name text; do \
	  dir=$(COUNT_DIR)/$$name; \
	  ( $(call rtl_simulation,$$dir,gubbio_zsu_tb,-f $$dir/sources.f,$(CHECKS_MODELS),+test=$(COUNT_RUN)) ) > /dev/null 2>&1; \
	  grep -e '^BENCH' $$dir/gubbio_zsu_tb.log > $$dir/verdict.txt 2>/dev/null; \
	  rm -f $$dir/gubbio_zsu_tb.log; \
	  first=$$(head -n 1 $$dir/verdict.txt | cut -c 1-110); \
	  if grep -q '^BENCH FAIL' $$dir/verdict.txt; then verdict=fail; \
	  elif grep -q '^BENCH PASS' $$dir/verdict.txt; then verdict=pass; \
	  else verdict=none; fi; \
	  if [ $$name = base ]; then \
	    printf '%s  %-8s %s\n' $$name $$verdict "$$text"; \
	    [ $$verdict = pass ] || { status=1; echo "  the RTL with no edit does not pass: $$first"; }; \
	  else \
	    edits=$$((edits + 1)); \
	    printf '%s   %-8s %s\n' $$name $$verdict "$$text"; \
	    if [ $$verdict = fail ]; then caught=$$((caught + 1)); echo "       $$first"; \
	    else status=1; fi; \
	  fi; \
	done < $(COUNT_DIR)/cases.txt; \
	if [ $$edits -eq 0 ]; then status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "count mutants PASSED: $$caught of $$edits edits fail run $(COUNT_RUN), the RTL with no edit passes"; \
	else \
	  echo "count mutants FAILED: $$caught of $$edits edits fail run $(COUNT_RUN), see $(COUNT_DIR)"; \
	fi; \
	exit $$status
