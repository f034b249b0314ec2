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
LAYOUT_VIEWER  ?= openroad

LAYOUT_CONFIG  := $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_CHECKED ?= $(LAYOUT_CONFIG)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/gubbio_zsu/base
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
              NUM_CORES=$(LAYOUT_CORES)

.PHONY: layout-floorplan layout-place layout-report layout-pictures layout-check layout-clean

layout-floorplan: $(LAYOUT_DIR)/gubbio_zsu_floorplan.def
layout-place:     $(LAYOUT_DIR)/gubbio_zsu_placed.def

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
# DEF for the viewer and sign-off
# =============================================================================

$(LAYOUT_DIR)/gubbio_zsu_floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_def.tcl

$(LAYOUT_DIR)/gubbio_zsu_placed.def: $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/write_def.tcl

# =============================================================================
# Reports, pictures and the floorplan check
# =============================================================================

layout-report: $(LAYOUT_DIR)/gubbio_zsu_placed.def
	mkdir -p $(LAYOUT_DIR)/reports
	LAYOUT_REPORT_DIR=$(LAYOUT_DIR)/reports \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/report_place.tcl

layout-pictures: $(LAYOUT_DIR)/gubbio_zsu_floorplan.png $(LAYOUT_DIR)/gubbio_zsu_placed.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def $(LAYOUT_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

layout-check: $(LAYOUT_DIR)/gubbio_zsu_placed.def
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$< CHECK_CONFIG=$(LAYOUT_CHECKED) \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	rm -f $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.png
