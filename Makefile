# ===========================================================================
# Makefile : gubbio_zsu kit set-up, synthesis, equivalence and layout
# ===========================================================================

TOP       := gubbio_zsu
ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
KIT_DIR   := $(BUILD)/kit
RTL_DIR   := $(ROOT)/rtl
FUNC_SDC  := $(ROOT)/constraints/$(TOP)_build.sdc
THREADS   := 4
PDK_ROOT  ?= /opt/pdk

# core_clk period of the build, in ns. Synthesis and every layout stage
# read it through the build constraints, and both grades sign off the one
# layout built at the faster grade's period.
CORE_PERIOD ?= 10.0
export CORE_PERIOD

SYNTH_DIR        ?= $(BUILD)/synth
SYNTH_PARAMETERS ?=

.PHONY: all kit synth equiv FORCE

all: synth

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of its inputs and is rewritten only when they
# change. Steps depend on stamps, so they rerun when the content of an
# input changes, not its date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(STAMP_NOTE)'; sha256sum $(filter-out FORCE,$^); } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Kit set-up
# ---------------------------------------------------------------------------

SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_SOURCES := $(ROOT)/flow/kit/kit_setup.tcl \
               $(ROOT)/flow/kit/dont_use.list \
               $(ROOT)/flow/kit/clock_tree.list \
               $(ROOT)/flow/kit/hold_fix.list \
               $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(name).lef)

$(KIT_DIR)/kit.hash: STAMP_NOTE = $(PDK_ROOT)
$(KIT_DIR)/kit.hash: $(KIT_SOURCES) FORCE
	$(content_stamp)

$(KIT_DIR)/kit.mk: $(KIT_DIR)/kit.hash
	tclsh $(ROOT)/flow/kit/kit_setup.tcl $(PDK_ROOT)/sky130A $(KIT_DIR)

kit: $(KIT_DIR)/kit.mk

include $(KIT_DIR)/kit.mk
include $(ROOT)/tools/tools.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SOURCES := $(sort $(wildcard $(RTL_DIR)/*.v)) \
                 $(FUNC_SDC) \
                 $(ROOT)/constraints/$(TOP)_func.sdc \
                 $(ROOT)/constraints/$(TOP)_common.sdc \
                 /opt/signoff/sdc.tcl \
                 $(ROOT)/tools/synth.tcl \
                 $(KIT_DIR)/kit.mk \
                 $(KIT_DIR)/dont_use_synthesis.txt \
                 $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS)

$(SYNTH_DIR)/synth.hash: STAMP_NOTE = $(SYNTH_TOOL_VERSION) threads $(THREADS) parameters $(SYNTH_PARAMETERS) core_period $(CORE_PERIOD)
$(SYNTH_DIR)/synth.hash: $(SYNTH_SOURCES) FORCE
	$(content_stamp)

# A netlist equal to the last one keeps its date, so the layout is not
# redone for a change that left the netlist as it was.
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/synth.hash
	@if [ -f $(SYNTH_NETLIST) ]; then mv $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous; fi
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_PARAMETERS))
	@if cmp -s $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous; then \
	    mv $(SYNTH_NETLIST).previous $(SYNTH_NETLIST); else rm -f $(SYNTH_NETLIST).previous; fi
	@cat $(SYNTH_DIR)/$(TOP).cells.rpt
	@touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done
	@test -f $@

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# Any netlist of the flow can be given, such as the one after global
# placement; the synthesis stages only guide the proof.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(BUILD)/equiv

equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(call equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

include flow/layout.mk
include scripts/checks.mk
include scripts/closure.mk
include flow/ci.mk
include scripts/integration.mk
include flow/signoff.mk
include flow/metal.mk
