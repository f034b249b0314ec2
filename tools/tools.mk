# ===========================================================================
# tools.mk : tool commands for synthesis and equivalence
# ===========================================================================

# Included by the top-level Makefile after the kit set-up, whose KIT_*
# variables the commands below use.

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)

# $(call synthesize,OUT_DIR,PARAMETERS)
synthesize = mkdir -p $(1) && \
	env SYNTH_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
	    RTL_DIR=$(RTL_DIR) KIT_DIR=$(KIT_DIR) KIT_SLOW_LIB=$(KIT_SLOW_LIB) \
	    KIT_SRAM_LIBS="$(KIT_SRAM_LIBS)" KIT_TECH_LEF=$(KIT_TECH_LEF) \
	    KIT_CELL_LEF=$(KIT_CELL_LEF) KIT_SRAM_LEFS="$(KIT_SRAM_LEFS)" \
	$(GATESYN) --run-record $(1)/run.json $(ROOT)/tools/synth.tcl $(2) > $(1)/synth.log 2>&1 \
	|| { tail -n 30 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
# $(call equivalence,WORK_DIR,NETLIST,STAGES_DIR)
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/reference.v $(sort $(wildcard $(RTL_DIR)/*.v)) > $(1)/reference.log 2>&1 \
	    || { tail -n 30 $(1)/reference.log; exit 1; }
	tclsh $(ROOT)/tools/strip_port.tcl $(2) $(1)/in/netlist.v scan_out
	cp -r $(3) $(1)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)))|' \
	    $(ROOT)/tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(1)/eqcheck.log
endef

comma := ,
empty :=
space := $(empty) $(empty)
