# =============================================================================
# layout.mk : floorplan, placement, pictures and checks
# =============================================================================

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LAYOUT_ROOT)/tools/layout.mk

LAYOUT_DIR     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/gubbio_zsu.v
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/gubbio_zsu.sdc
LAYOUT_KIT     ?= $(LAYOUT_ROOT)/build/kit
LAYOUT_CORES   ?= 4
ROUTE_CORES    ?= 8
LAYOUT_VIEWER  ?= openroad
PICTURE_PIXELS ?= 1600

LAYOUT_CONFIG  := $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_CHECKED ?= $(LAYOUT_CONFIG)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/gubbio_zsu/base
LAYOUT_FINAL   := $(LAYOUT_DIR)/final
LAYOUT_LEFS     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                  $(wildcard $(LAYOUT_KIT)/lef/*.lef)

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(LAYOUT_CONFIG) \
              WORK_HOME=$(LAYOUT_DIR) \
              KIT_DIR=$(LAYOUT_KIT) \
              SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
              SDC_FILE=$(LAYOUT_SDC) \
              OPENROAD_EXE=$(LAYOUT_ROUTER) \
              NUM_CORES=$(LAYOUT_CORES) \
              LAYOUT_SDC=$(LAYOUT_SDC)

.PHONY: layout-floorplan layout-place layout-cts layout-grt layout-route layout-final \
        layout-report layout-pictures layout-check layout-clean

layout-floorplan: $(LAYOUT_DIR)/gubbio_zsu_floorplan.def
layout-place:     $(LAYOUT_DIR)/gubbio_zsu_placed.def
layout-cts:       $(LAYOUT_RESULTS)/4_cts.odb
layout-grt:       $(LAYOUT_RESULTS)/5_1_grt.odb
layout-route:     $(LAYOUT_RESULTS)/5_route.odb
layout-final:     $(LAYOUT_FINAL)/gubbio_zsu.def $(LAYOUT_FINAL)/gubbio_zsu.gds

# =============================================================================
# Netlist
# =============================================================================

# The constraints are sourced where they stand, so that the files they
# read are found beside them.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(LAYOUT_CONFIG) \
    $(LAYOUT_KIT)/kit.mk
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# =============================================================================
# Floorplan
# =============================================================================

# Each stage keeps its database, and a changed script restarts the flow at
# the stage that runs it.
$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb \
    $(LAYOUT_ROOT)/flow/outline.tcl $(LAYOUT_ROOT)/flow/floorplan.tcl $(LAYOUT_ROOT)/flow/scan_swap.tcl
	$(LAYOUT_FLOW) do-2_1_floorplan

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULTS)/2_1_floorplan.odb $(LAYOUT_ROOT)/flow/tapcell.tcl
	$(LAYOUT_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(LAYOUT_ROOT)/flow/pdn.tcl
	$(LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# =============================================================================
# Placement
# =============================================================================

$(LAYOUT_RESULTS)/3_2_place_iop.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/3_2_place_iop.odb $(LAYOUT_ROOT)/flow/scan_stitch.tcl
	$(LAYOUT_FLOW) do-3_3_place_gp

$(LAYOUT_RESULTS)/3_4_place_resized.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_ROOT)/flow/macro_drivers.tcl
	$(LAYOUT_FLOW) do-3_4_place_resized

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_4_place_resized.odb $(LAYOUT_ROOT)/flow/padding.tcl
	$(LAYOUT_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

# =============================================================================
# Clock tree
# =============================================================================

# From here on a stage restarts when the content of its inputs changes,
# through a stamp that holds their hashes.
LAYOUT_STAMPS      := $(LAYOUT_DIR)/stamps
LAYOUT_CONSTRAINTS := $(wildcard $(dir $(LAYOUT_SDC))*.sdc) /opt/signoff/sdc.tcl

$(LAYOUT_STAMPS)/cts.hash: STAMP_NOTE = cts $(LAYOUT_ROUTER) $(CTS_SKEW_OPTION)
$(LAYOUT_STAMPS)/cts.hash: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_CONFIG) $(LAYOUT_CONSTRAINTS) \
    $(LAYOUT_KIT)/clock_tree.txt $(LAYOUT_KIT)/hold_fix.txt \
    $(LAYOUT_ROOT)/flow/cts.tcl $(LAYOUT_ROOT)/flow/cts_repair.tcl $(LAYOUT_ROOT)/flow/clock_report.tcl FORCE
	$(content_stamp)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_STAMPS)/cts.hash
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts

# =============================================================================
# Global route
# =============================================================================

$(LAYOUT_STAMPS)/grt.hash: STAMP_NOTE = grt $(LAYOUT_ROUTER)
$(LAYOUT_STAMPS)/grt.hash: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_CONFIG) \
    $(LAYOUT_ROOT)/flow/global_route.tcl $(LAYOUT_ROOT)/flow/antennas.tcl \
    $(LAYOUT_ROOT)/flow/timing_report.tcl $(LAYOUT_ROOT)/flow/clock_report.tcl FORCE
	$(content_stamp)

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_STAMPS)/grt.hash
	$(LAYOUT_FLOW) do-5_1_grt

# =============================================================================
# Detailed route and fill
# =============================================================================

$(LAYOUT_STAMPS)/route.hash: STAMP_NOTE = route $(LAYOUT_ROUTER) threads $(ROUTE_CORES)
$(LAYOUT_STAMPS)/route.hash: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_CONFIG) FORCE
	$(content_stamp)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_STAMPS)/route.hash
	$(LAYOUT_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# =============================================================================
# Final report, DEF and GDS
# =============================================================================

# With ECO_SIGNOFF naming a sign-off output folder, the final stage starts
# from a repair round on the parasitics that sign-off extracted there, in
# place of the plain copy of the routed block.
ECO_SIGNOFF ?=

# Slow-corner slew above which the round upsizes a clock leaf's driver.
# The first sign-off found one register at 159 ps against the 150 ps limit
# at the typical corner.
ECO_CLOCK_SLEW ?= 0.20

ifneq ($(ECO_SIGNOFF),)
ECO_INPUTS := $(LAYOUT_ROOT)/flow/eco.tcl $(wildcard $(ECO_SIGNOFF)/parasitics/*.spef)
FINAL_START = ECO_PARASITICS=$(ECO_SIGNOFF)/parasitics ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
              $(LAYOUT_FLOW) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=6_0_eco \
              run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl
else
FINAL_START = $(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc
endif

$(LAYOUT_STAMPS)/final.hash: STAMP_NOTE = final $(LAYOUT_ROUTER) eco $(ECO_SIGNOFF) $(ECO_CLOCK_SLEW)
$(LAYOUT_STAMPS)/final.hash: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_CONFIG) \
    $(LAYOUT_ROOT)/flow/final_report.tcl $(LAYOUT_ROOT)/flow/timing_report.tcl \
    $(LAYOUT_ROOT)/flow/clock_report.tcl $(ECO_INPUTS) FORCE
	$(content_stamp)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_STAMPS)/final.hash
	$(FINAL_START)
	$(LAYOUT_FLOW) do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/6_final.odb
	@test -f $@

# The GDS is streamed beside the final DEF, where the technology file
# finds the LEF views that it names.
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def
	$(LAYOUT_FLOW) do-gds

$(LAYOUT_FINAL)/gubbio_zsu.def: $(LAYOUT_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_FINAL)/gubbio_zsu.gds: $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_ROOT)/flow/gds_pins.py
	mkdir -p $(@D)
	klayout -b -r $(LAYOUT_ROOT)/flow/gds_pins.py -rd input=$< -rd output=$@

# =============================================================================
# DEF for the viewer and sign-off
# =============================================================================

$(LAYOUT_DIR)/gubbio_zsu_floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_def.tcl

$(LAYOUT_DIR)/gubbio_zsu_placed.def: $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_def.tcl

$(LAYOUT_DIR)/gubbio_zsu_routed.def: $(LAYOUT_FINAL)/gubbio_zsu.def
	cp $< $@

# =============================================================================
# Reports, pictures and the floorplan check
# =============================================================================

layout-report: $(LAYOUT_DIR)/gubbio_zsu_placed.def
	mkdir -p $(LAYOUT_DIR)/reports
	LAYOUT_REPORT_DIR=$(LAYOUT_DIR)/reports \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_place.tcl

layout-pictures: $(LAYOUT_DIR)/gubbio_zsu_floorplan.png $(LAYOUT_DIR)/gubbio_zsu_placed.png \
                 $(LAYOUT_DIR)/gubbio_zsu_routed.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def $(LAYOUT_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

layout-check: $(LAYOUT_DIR)/gubbio_zsu_placed.def
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$< CHECK_CONFIG=$(LAYOUT_CHECKED) \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	rm -f $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.png
