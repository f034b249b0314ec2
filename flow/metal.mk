# =============================================================================
# metal.mk : a metal revision of the routed block, on spare cells
# =============================================================================

# A metal revision starts from the final routed and filled database of its
# base release, which make builds from the frozen sources, and changes only
# the revision layers (Design Specification, Section 19.5). Its function is
# the base's sources with eco/$(ECO_NAME).patch applied to a copy, and its
# layout change is eco/$(ECO_NAME).tcl, a list of pins to connect to nets,
# which maps the netlist change onto spare cells and revision ties. The
# stage removes no filler, lays no fill and adds, removes, moves or resizes
# no cell: it takes up the wires of the nets whose connections change and
# routes them again, with the rest of the routing held as it is.
#
#   make eco-final    patched copy, its synthesis, the revision's DEF and GDS
#   make eco-check    timing, slew and antennas of the revision, its layers
#                     against the base's GDS, and its equivalence to the
#                     patched RTL
#   make eco-cases    the change step and the splice, each on a bad input
#   make eco-views    hand-off views of the revision
#   make eco-picture  picture of the changed nets
#   make eco-scan-check, eco-reset-check, eco-reset-crossing-check,
#   eco-integration-check, eco-model-check
#                     the project's own checks of the base, on the revision

# No revision is made on this base yet: without ECO_NAME, the stage runs
# the trial change list of tests/cases, which only rewires two spare
# inverters, so that eco-cases can show its steps on the current base.
ECO_NAME       ?=
ECO_DIR        ?= $(BUILD)/eco
ECO_PATCH      := $(ROOT)/eco/$(if $(ECO_NAME),$(ECO_NAME),NO_REVISION).patch
ECO_CHANGES    := $(if $(ECO_NAME),$(ROOT)/eco/$(ECO_NAME).tcl,$(ROOT)/tests/cases/metal_trial.tcl)
ECO_SOURCE     := $(ECO_DIR)/source
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_RESULTS    := $(ECO_LAYOUT_DIR)/results/sky130hd/$(TOP)/base
ECO_REPORTS    := $(ECO_LAYOUT_DIR)/reports/sky130hd/$(TOP)/base
ECO_FINAL      := $(ECO_LAYOUT_DIR)/final
ECO_WORK       := $(ECO_LAYOUT_DIR)/metal
ECO_VIEWS_DIR  ?= $(ECO_DIR)/views
ECO_BASE_ODB   := $(LAYOUT_RESULTS)/6_final.odb

# The design description of the patched copy names its files from the
# project's root, as the sign-off command reads them
ECO_SOURCE_PATH = $(patsubst $(ROOT)/%,%,$(ECO_SOURCE))

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(LAYOUT_CONFIG) \
           WORK_HOME=$(ECO_LAYOUT_DIR) \
           KIT_DIR=$(LAYOUT_KIT) \
           SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
           SDC_FILE=$(LAYOUT_SDC) \
           OPENROAD_EXE=$(LAYOUT_ROUTER) \
           NUM_CORES=$(LAYOUT_CORES) \
           LAYOUT_SDC=$(LAYOUT_SDC)

.PHONY: eco-source eco-synth eco-final eco-check eco-timing eco-layers eco-equiv eco-views \
        eco-scan-check eco-reset-check eco-reset-crossing-check eco-integration-check eco-model-check \
        eco-cases eco-picture

eco-source: $(ECO_SOURCE)/design.json
eco-final:  eco-synth $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds
eco-check:  eco-timing eco-layers eco-equiv

# =============================================================================
# Patched copy of the sources, and its synthesis
# =============================================================================

ECO_BASE_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/* $(ROOT)/model/* $(ROOT)/doc/*.rst)) \
                    $(ROOT)/design.json

$(ECO_DIR)/source.hash: STAMP_NOTE = metal revision source $(ECO_NAME)
$(ECO_DIR)/source.hash: $(ECO_PATCH) $(ECO_BASE_SOURCES) FORCE
	$(content_stamp)

$(ROOT)/eco/NO_REVISION.patch:
	@echo "metal revision: ECO_NAME names no revision (eco/NAME.patch and eco/NAME.tcl)"
	@exit 1

# The patch must apply exactly: no offset guesses, no fuzz, no rejects
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/doc $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH)
	sed -E 's#"(rtl|tb|model|doc)/#"$(ECO_SOURCE_PATH)/\1/#' $(ROOT)/design.json > $@.tmp
	! grep -E '"(rtl|tb|model|doc)/' $@.tmp
	mv $@.tmp $@

# The synthesis of the patched RTL, which the sign-off command's equiv
# check compares with the revision's netlist. The netlist is made by the
# synthesis rule of the top Makefile, which reruns on a change of content.
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)

# =============================================================================
# Layout change
# =============================================================================

# 1. the netlist change on the base database, written as DEF
# 2. the changed nets routed in a session of their own, the rest held
# 3. their routes spliced into the changed DEF
# 4. the database of the revision, from the spliced DEF
# The stage reruns when the base database, the change list or a script
# changes in content.
$(ECO_LAYOUT_DIR)/stamps/metal.hash: STAMP_NOTE = metal $(LAYOUT_NOTE) route $(ROUTE_CORES) $(ECO_ROUTE_OPTIONS)
$(ECO_LAYOUT_DIR)/stamps/metal.hash: $(ECO_BASE_ODB) $(ECO_CHANGES) \
    $(ROOT)/flow/metal_eco.tcl $(ROOT)/flow/spares.tcl $(ROOT)/flow/metal_route.tcl \
    $(ROOT)/flow/metal_splice.tcl $(ROOT)/flow/metal_database.tcl FORCE
	$(content_stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_DIR)/stamps/metal.hash
	rm -rf $(ECO_WORK) $(ECO_RESULTS)
	mkdir -p $(ECO_WORK)/route $(ECO_RESULTS)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_CHANGES=$(ECO_CHANGES) \
	  ECO_NETLIST_DEF=$(ECO_WORK)/changed.def ECO_NETS=$(ECO_WORK)/nets.txt \
	  ECO_REPORT=$(ECO_WORK)/spares.rpt \
	  $(LAYOUT_ROUTER) -exit $(ROOT)/flow/metal_eco.tcl > $(ECO_WORK)/1_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_WORK)/1_eco.log; exit 1; }
	grep '^metal eco:' $(ECO_WORK)/1_eco.log
	ECO_LEFS="$(LAYOUT_LEFS)" ECO_NETLIST_DEF=$(ECO_WORK)/changed.def ECO_NETS=$(ECO_WORK)/nets.txt \
	  ECO_ROUTE_DIR=$(ECO_WORK)/route ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
	  $(LAYOUT_ROUTER) -threads $(ROUTE_CORES) -exit $(ROOT)/flow/metal_route.tcl > $(ECO_WORK)/2_route.log 2>&1 \
	  || { tail -n 30 $(ECO_WORK)/2_route.log; exit 1; }
	grep '^metal route:' $(ECO_WORK)/2_route.log
	tclsh $(ROOT)/flow/metal_splice.tcl $(ECO_WORK)/changed.def $(ECO_WORK)/routed.def \
	  $(ECO_WORK)/nets.txt $(ECO_WORK)/spliced.def
	ECO_LEFS="$(LAYOUT_LEFS)" ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_ODB=$@ \
	  $(LAYOUT_ROUTER) -exit $(ROOT)/flow/metal_database.tcl > $(ECO_WORK)/4_database.log 2>&1 \
	  || { tail -n 30 $(ECO_WORK)/4_database.log; exit 1; }
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
	@test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

$(ECO_FINAL)/$(TOP).def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds $(ROOT)/flow/gds_pins.py
	mkdir -p $(@D)
	klayout -b -r $(ROOT)/flow/gds_pins.py -rd input=$< -rd output=$@

# =============================================================================
# Checks of the revision
# =============================================================================

# Extracted timing at every corner: the worst setup and hold slack through
# each changed net (6_metal_paths.rpt), the hold margin of the routed stage
# on them, no miss elsewhere, no slew, capacitance or fanout miss and no
# antenna violation. It stops the revision on any miss.
eco-timing: $(ECO_RESULTS)/6_final.odb
	LAYOUT_ODB=$< LAYOUT_PARASITICS=$(ECO_RESULTS)/parasitics \
	  $(ECO_FLOW) RUN_LOG_NAME_STEM=6_2_extract run RUN_SCRIPT=$(ROOT)/flow/extract.tcl
	LAYOUT_PARASITICS=$(ECO_RESULTS)/parasitics ECO_NETS=$(ECO_WORK)/nets.txt \
	  $(ECO_FLOW) RUN_LOG_NAME_STEM=6_3_metal_check run RUN_SCRIPT=$(ROOT)/flow/metal_check.tcl

# Every layer outside the revision layers equal to the base's
eco-layers: $(ECO_FINAL)/$(TOP).gds $(LAYOUT_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory layer-check LAYER_BASE=$(LAYOUT_FINAL)/$(TOP).gds \
	  LAYER_REVISION=$(ECO_FINAL)/$(TOP).gds LAYER_DIR=$(ECO_DIR)/layers

# The revision's netlist against the patched RTL
eco-equiv: eco-synth $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_DIR)/equiv

# The change step and the splice on bad inputs from tests/cases: a change
# list that drives a net twice, and a routed design whose net lost a
# connection. The target passes when both steps stop on them.
ECO_CASES_DIR := $(ECO_DIR)/cases

eco-cases: $(ECO_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_CASES_DIR)
	mkdir -p $(ECO_CASES_DIR)
	@status=0; \
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_CHANGES=$(ROOT)/tests/cases/metal_two_drivers.tcl \
	  ECO_NETLIST_DEF=$(ECO_CASES_DIR)/changed.def ECO_NETS=$(ECO_CASES_DIR)/nets.txt \
	  ECO_REPORT=$(ECO_CASES_DIR)/spares.rpt \
	  $(LAYOUT_ROUTER) -exit $(ROOT)/flow/metal_eco.tcl > $(ECO_CASES_DIR)/two_drivers.log 2>&1 \
	  && { echo "metal eco case: a net driven twice was taken"; status=1; }; \
	grep '^metal eco: net .* has 2 drivers' $(ECO_CASES_DIR)/two_drivers.log || status=1; \
	tclsh $(ROOT)/tests/cases/metal_splice_pin_dropped.tcl $(ECO_WORK)/routed.def $(ECO_WORK)/nets.txt \
	  $(ECO_CASES_DIR)/routed.def || status=1; \
	tclsh $(ROOT)/flow/metal_splice.tcl $(ECO_WORK)/changed.def $(ECO_CASES_DIR)/routed.def \
	  $(ECO_WORK)/nets.txt $(ECO_CASES_DIR)/spliced.def > $(ECO_CASES_DIR)/splice.log 2>&1 \
	  && { echo "metal splice case: a net that lost a connection was taken"; status=1; }; \
	grep -m 1 '^metal splice: net .* has other connections' $(ECO_CASES_DIR)/splice.log || status=1; \
	if [ $$status = 0 ]; then echo "metal revision cases PASSED: both steps stopped"; \
	else echo "metal revision cases FAILED, see $(ECO_CASES_DIR)"; fi; \
	exit $$status

# The changed nets over the cells, around the register block and the
# spare groups that the change uses
ECO_PICTURE_AREA ?= 240 200 900 820

eco-picture: $(ECO_LAYOUT_DIR)/gubbio_zsu_metal.png

$(ECO_LAYOUT_DIR)/gubbio_zsu_metal.png: $(ECO_FINAL)/$(TOP).def $(ROOT)/flow/metal_map.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< \
	  PICTURE_NETS=$(ECO_WORK)/nets.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_PNG=$@ \
	  PICTURE_PIXELS=900 $(LAYOUT_VIEWER) -no_splash -exit $(ROOT)/flow/metal_map.tcl

# =============================================================================
# Hand-off views of the revision
# =============================================================================

# As the base's (layout.mk, signoff.mk), from the revision's database, and
# against the same mode constraints
ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.gds .lef .v) \
             $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(corner).lib) \
             $(ECO_VIEWS_DIR)/model_sdc/gubbio_zsu_func.sdc

eco-views: $(ECO_VIEWS)

# The GDS handed over is the file that sign-off judged, byte for byte
$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_FINAL)/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

$(ECO_VIEWS_DIR)/model_sdc/gubbio_zsu_func.sdc: $(VIEWS_DIR)/sdc/gubbio_zsu_func.sdc
	mkdir -p $(@D)
	cp $(VIEWS_DIR)/model_sdc/*.sdc $(@D)/

$(ECO_VIEWS_DIR)/$(TOP).v: $(ECO_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/$(TOP).def \
    $(ROOT)/flow/abstract.tcl $(ROOT)/flow/extract.tcl
	mkdir -p $(@D)/parasitics
	LAYOUT_ODB=$< LAYOUT_PARASITICS=$(@D)/parasitics \
	  $(ECO_FLOW) RUN_LOG_NAME_STEM=7_extract run RUN_SCRIPT=$(ROOT)/flow/extract.tcl
	LAYOUT_ODB=$< LAYOUT_LEF=$@ LAYOUT_SIGNOFF_DEF=$(ECO_FINAL)/$(TOP).def \
	  $(ECO_FLOW) RUN_LOG_NAME_STEM=7_abstract run RUN_SCRIPT=$(ROOT)/flow/abstract.tcl

$(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_VIEWS_DIR)/$(TOP).lef \
    $(VIEWS_DIR)/sdc/gubbio_zsu_func.sdc $(ROOT)/flow/timing_model.tcl
	LAYOUT_ODB=$< LAYOUT_PARASITICS=$(ECO_VIEWS_DIR)/parasitics LAYOUT_MODEL=$@ \
	  LAYOUT_MODEL_SDC=$(VIEWS_DIR)/model_sdc/gubbio_zsu_func.sdc \
	  $(ECO_FLOW) CORNERS=$* RUN_LOG_NAME_STEM=7_model_$* run RUN_SCRIPT=$(ROOT)/flow/timing_model.tcl

# =============================================================================
# The project's own checks of the base, on the revision
# =============================================================================

ECO_CHECKS_DIR := $(ECO_DIR)/checks

eco-scan-check: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$< CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-check: $(ECO_FINAL)/$(TOP).def eco-synth
	$(MAKE) --no-print-directory reset-check RESET_SYNTH=$(ECO_NETLIST) RESET_DEF=$< \
	  CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-crossing-check: $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory reset-crossing-check RESET_CROSSING_NETLIST=$< \
	  CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-integration-check: $(ECO_VIEWS)
	$(MAKE) --no-print-directory integration-check INTEGRATION_VIEWS=$(ECO_VIEWS_DIR) \
	  INTEGRATION_CONFIG=$(ROOT)/signoff/$(TOP)_eco.toml INTEGRATION_DIR=$(ECO_DIR)/integration

eco-model-check: $(ECO_VIEWS)
	$(MAKE) --no-print-directory model-check INTEGRATION_VIEWS=$(ECO_VIEWS_DIR) \
	  MODEL_CHECK_DIR=$(ECO_DIR)/model_check
