# =============================================================================
# layout.mk : layout stages, hand-off views, pictures and checks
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
VIEWS_DIR      ?= $(LAYOUT_ROOT)/build/views

LAYOUT_CONFIG  := $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_CHECKED ?= $(LAYOUT_CONFIG)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/gubbio_zsu/base
LAYOUT_FINAL   := $(LAYOUT_DIR)/final
LAYOUT_STAMPS  := $(LAYOUT_DIR)/stamps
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
        layout-report layout-pictures layout-spare-map layout-check layout-check-final layout-clean views \
        spare-sites pictures-commit

layout-floorplan: $(LAYOUT_DIR)/gubbio_zsu_floorplan.def
layout-place:     $(LAYOUT_DIR)/gubbio_zsu_placed.def
layout-cts:       $(LAYOUT_RESULTS)/4_cts.odb
layout-grt:       $(LAYOUT_RESULTS)/5_1_grt.odb
layout-route:     $(LAYOUT_RESULTS)/5_route.odb
layout-final:     $(LAYOUT_FINAL)/gubbio_zsu.def $(LAYOUT_FINAL)/gubbio_zsu.gds

# =============================================================================
# Stage stamps
# =============================================================================

# Each stage restarts when the content of its inputs changes, not their
# dates. Its stamp holds the hashes of the database it starts from, its
# scripts and the stock step script, and the settings under the titles of
# config.mk that the stage reads, so that an edit elsewhere in config.mk or
# in a comment leaves it standing.
LAYOUT_NOTE     = $(LAYOUT_ROUTER_VERSION) threads $(LAYOUT_CORES) core_period $(CORE_PERIOD)
FLOW_SCRIPTS   := $(FLOW_HOME)/scripts
LAYOUT_SETTINGS = awk -v titles='$(STAGE_SETTINGS)' -f $(LAYOUT_ROOT)/flow/settings.awk $(LAYOUT_CONFIG)

# The constraints read at the netlist, the scan swap and the tree
LAYOUT_CONSTRAINTS := $(sort $(wildcard $(dir $(LAYOUT_SDC))*.sdc)) /opt/signoff/sdc.tcl

define layout_stamp
	@mkdir -p $(@D)
	@{ echo '$(STAMP_NOTE)'; $(LAYOUT_SETTINGS); sha256sum $(filter-out FORCE,$^); } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# =============================================================================
# Netlist
# =============================================================================

$(LAYOUT_STAMPS)/synth.hash: STAMP_NOTE = synth $(LAYOUT_NOTE) $(LAYOUT_SDC)
$(LAYOUT_STAMPS)/synth.hash: STAGE_SETTINGS = Netlist and kit
$(LAYOUT_STAMPS)/synth.hash: $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) $(LAYOUT_KIT)/kit.mk \
    $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS) $(LAYOUT_ROOT)/flow/layer_rc.tcl $(FLOW_SCRIPTS)/synth_odb.tcl FORCE
	$(layout_stamp)

# The constraints are sourced where they stand, so that the files they
# read are found beside them.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_STAMPS)/synth.hash
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# =============================================================================
# Floorplan
# =============================================================================

FLOORPLAN_SETTINGS := Netlist and kit|Floorplan

# The stage's timing repair reads the tree stage's setup margin from the
# margin table, so the table is one of its inputs.
$(LAYOUT_STAMPS)/floorplan.hash: STAMP_NOTE = floorplan $(LAYOUT_NOTE) $(LAYOUT_SDC)
$(LAYOUT_STAMPS)/floorplan.hash: STAGE_SETTINGS = $(FLOORPLAN_SETTINGS)
$(LAYOUT_STAMPS)/floorplan.hash: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_CONSTRAINTS) \
    $(LAYOUT_ROOT)/flow/outline.tcl $(LAYOUT_ROOT)/flow/floorplan.tcl $(LAYOUT_ROOT)/flow/scan_swap.tcl \
    $(LAYOUT_ROOT)/flow/spares.tcl $(LAYOUT_ROOT)/flow/stage_margins.tsv \
    $(FLOW_SCRIPTS)/floorplan.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.hash
	$(LAYOUT_FLOW) do-2_1_floorplan

$(LAYOUT_STAMPS)/tapcell.hash: STAMP_NOTE = tapcell $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/tapcell.hash: STAGE_SETTINGS = $(FLOORPLAN_SETTINGS)
$(LAYOUT_STAMPS)/tapcell.hash: $(LAYOUT_RESULTS)/2_1_floorplan.odb $(LAYOUT_ROOT)/flow/tapcell.tcl \
    $(FLOW_SCRIPTS)/macro_place.tcl $(FLOW_SCRIPTS)/tapcell.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_STAMPS)/tapcell.hash
	$(LAYOUT_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(LAYOUT_STAMPS)/pdn.hash: STAMP_NOTE = pdn $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/pdn.hash: STAGE_SETTINGS = $(FLOORPLAN_SETTINGS)
$(LAYOUT_STAMPS)/pdn.hash: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(LAYOUT_ROOT)/flow/pdn.tcl \
    $(FLOW_SCRIPTS)/pdn.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_STAMPS)/pdn.hash
	$(LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# =============================================================================
# Placement
# =============================================================================

PLACE_SETTINGS := Netlist and kit|Placement

$(LAYOUT_STAMPS)/place_io.hash: STAMP_NOTE = place_io $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/place_io.hash: STAGE_SETTINGS = $(PLACE_SETTINGS)
$(LAYOUT_STAMPS)/place_io.hash: $(LAYOUT_RESULTS)/2_floorplan.odb \
    $(FLOW_SCRIPTS)/global_place_skip_io.tcl $(FLOW_SCRIPTS)/io_placement.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/3_2_place_iop.odb: $(LAYOUT_STAMPS)/place_io.hash
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(LAYOUT_STAMPS)/place_global.hash: STAMP_NOTE = place_global $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/place_global.hash: STAGE_SETTINGS = $(PLACE_SETTINGS)
$(LAYOUT_STAMPS)/place_global.hash: $(LAYOUT_RESULTS)/3_2_place_iop.odb $(LAYOUT_ROOT)/flow/group_weights.tcl \
    $(LAYOUT_ROOT)/flow/scan_stitch.tcl $(LAYOUT_ROOT)/flow/spares.tcl \
    $(LAYOUT_ROOT)/flow/spare_sites.tsv $(FLOW_SCRIPTS)/global_place.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_STAMPS)/place_global.hash
	$(LAYOUT_FLOW) do-3_3_place_gp

$(LAYOUT_STAMPS)/place_resize.hash: STAMP_NOTE = place_resize $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/place_resize.hash: STAGE_SETTINGS = $(PLACE_SETTINGS)
$(LAYOUT_STAMPS)/place_resize.hash: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_ROOT)/flow/macro_drivers.tcl \
    $(FLOW_SCRIPTS)/resize.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/3_4_place_resized.odb: $(LAYOUT_STAMPS)/place_resize.hash
	$(LAYOUT_FLOW) do-3_4_place_resized

$(LAYOUT_STAMPS)/place_detail.hash: STAMP_NOTE = place_detail $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/place_detail.hash: STAGE_SETTINGS = $(PLACE_SETTINGS)
$(LAYOUT_STAMPS)/place_detail.hash: $(LAYOUT_RESULTS)/3_4_place_resized.odb $(LAYOUT_ROOT)/flow/padding.tcl \
    $(FLOW_SCRIPTS)/detail_place.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_STAMPS)/place_detail.hash
	$(LAYOUT_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

# =============================================================================
# Clock tree
# =============================================================================

$(LAYOUT_STAMPS)/cts.hash: STAMP_NOTE = cts $(LAYOUT_NOTE) $(CTS_SKEW_OPTION) $(LAYOUT_SDC)
$(LAYOUT_STAMPS)/cts.hash: STAGE_SETTINGS = Netlist and kit|Clock tree and repair
$(LAYOUT_STAMPS)/cts.hash: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_CONSTRAINTS) \
    $(LAYOUT_KIT)/clock_tree.txt $(LAYOUT_KIT)/hold_fix.txt \
    $(LAYOUT_ROOT)/flow/cts.tcl $(LAYOUT_ROOT)/flow/cts_repair.tcl $(LAYOUT_ROOT)/flow/clock_report.tcl \
    $(LAYOUT_ROOT)/flow/hold_repair.tcl $(LAYOUT_ROOT)/flow/stage_margins.tsv $(LAYOUT_ROOT)/flow/spares.tcl \
    $(LAYOUT_ROOT)/flow/link_reset_delay.tcl $(FLOW_SCRIPTS)/cts.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_STAMPS)/cts.hash
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts

# =============================================================================
# Global route
# =============================================================================

# Global route repairs timing with its own hold margin from the margin table
$(LAYOUT_STAMPS)/grt.hash: STAMP_NOTE = grt $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/grt.hash: STAGE_SETTINGS = Netlist and kit|Clock tree and repair|Global route
$(LAYOUT_STAMPS)/grt.hash: $(LAYOUT_RESULTS)/4_cts.odb \
    $(LAYOUT_ROOT)/flow/global_route.tcl $(LAYOUT_ROOT)/flow/global_route_repair.tcl $(LAYOUT_ROOT)/flow/antennas.tcl \
    $(LAYOUT_ROOT)/flow/hold_repair.tcl $(LAYOUT_ROOT)/flow/stage_margins.tsv $(LAYOUT_ROOT)/flow/spares.tcl \
    $(LAYOUT_ROOT)/flow/timing_report.tcl $(LAYOUT_ROOT)/flow/clock_report.tcl \
    $(FLOW_SCRIPTS)/global_route.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_STAMPS)/grt.hash
	$(LAYOUT_FLOW) do-5_1_grt

# =============================================================================
# Detailed route and fill
# =============================================================================

$(LAYOUT_STAMPS)/route.hash: STAMP_NOTE = route $(LAYOUT_ROUTER_VERSION) threads $(ROUTE_CORES)
$(LAYOUT_STAMPS)/route.hash: STAGE_SETTINGS = Netlist and kit|Global route|Detailed route and fill
$(LAYOUT_STAMPS)/route.hash: $(LAYOUT_RESULTS)/5_1_grt.odb \
    $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/fillcell.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_STAMPS)/route.hash
	$(LAYOUT_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# =============================================================================
# Repair round on the routed block
# =============================================================================

# The routed block is extracted at each corner with the kit's rules, in a
# session of its own because extraction drops the router's patches from
# the database. The round then reads these parasitics and checks clock-pin
# slew at the typical corner, setup and hold at all three, and the slew,
# capacitance and fanout limits. It repairs only what fails, and a block
# that passes is handed on unchanged.
ECO_PARASITICS := $(LAYOUT_RESULTS)/parasitics

$(LAYOUT_STAMPS)/eco.hash: STAMP_NOTE = eco $(LAYOUT_ROUTER_VERSION) threads $(ROUTE_CORES)
$(LAYOUT_STAMPS)/eco.hash: STAGE_SETTINGS = Netlist and kit|Clock tree and repair|Detailed route and fill|Extraction and repair
$(LAYOUT_STAMPS)/eco.hash: $(LAYOUT_RESULTS)/5_route.odb \
    $(LAYOUT_ROOT)/flow/extract.tcl $(LAYOUT_ROOT)/flow/eco.tcl $(LAYOUT_ROOT)/flow/timing_report.tcl \
    $(LAYOUT_ROOT)/flow/hold_repair.tcl $(LAYOUT_ROOT)/flow/stage_margins.tsv FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_STAMPS)/eco.hash
	LAYOUT_ODB=$(LAYOUT_RESULTS)/5_route.odb LAYOUT_PARASITICS=$(ECO_PARASITICS) \
	  $(LAYOUT_FLOW) RUN_LOG_NAME_STEM=6_0_extract run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/extract.tcl
	LAYOUT_PARASITICS=$(ECO_PARASITICS) \
	  $(LAYOUT_FLOW) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=6_0_eco run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl

# =============================================================================
# Final report, DEF and GDS
# =============================================================================

$(LAYOUT_STAMPS)/final.hash: STAMP_NOTE = final $(LAYOUT_NOTE)
$(LAYOUT_STAMPS)/final.hash: STAGE_SETTINGS = Netlist and kit|Final report
$(LAYOUT_STAMPS)/final.hash: $(LAYOUT_RESULTS)/6_1_fill.odb \
    $(LAYOUT_ROOT)/flow/final_report.tcl $(LAYOUT_ROOT)/flow/timing_report.tcl \
    $(LAYOUT_ROOT)/flow/clock_report.tcl $(FLOW_SCRIPTS)/final_report.tcl FORCE
	$(layout_stamp)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_STAMPS)/final.hash
	$(LAYOUT_FLOW) do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v: $(LAYOUT_RESULTS)/6_final.odb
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
# Hand-off views
# =============================================================================

# Timing models are written one corner a session, because with several
# corners loaded the fast model takes the slow corner's clock-to-output.
# They are read against the functional constraints without the port
# driving cell, which would otherwise be counted into every arc.
VIEW_CORNERS := slow fast
VIEWS        := $(addprefix $(VIEWS_DIR)/gubbio_zsu,.gds .lef .v) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/gubbio_zsu_$(corner).lib) \
                $(VIEWS_DIR)/sdc/gubbio_zsu_func.sdc

views: $(VIEWS)

# The GDS handed over is the file that sign-off judged, byte for byte
$(VIEWS_DIR)/gubbio_zsu.gds: $(LAYOUT_FINAL)/gubbio_zsu.gds
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

$(VIEWS_DIR)/gubbio_zsu.v: $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Abstract and one SPEF a corner, in files named by corner. The abstract
# takes its size from the DEF that sign-off reads, which holds the die of
# the signed-off GDS.
$(VIEWS_DIR)/gubbio_zsu.lef: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_FINAL)/gubbio_zsu.def \
    $(LAYOUT_ROOT)/flow/abstract.tcl $(LAYOUT_ROOT)/flow/extract.tcl
	mkdir -p $(@D)/parasitics
	LAYOUT_ODB=$< LAYOUT_PARASITICS=$(@D)/parasitics \
	  $(LAYOUT_FLOW) RUN_LOG_NAME_STEM=7_extract run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/extract.tcl
	LAYOUT_ODB=$< LAYOUT_LEF=$@ LAYOUT_SIGNOFF_DEF=$(LAYOUT_FINAL)/gubbio_zsu.def \
	  $(LAYOUT_FLOW) RUN_LOG_NAME_STEM=7_abstract run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/abstract.tcl

# The mode constraints as handed over, and a copy for the timing models
# with the driving cell taken out
$(VIEWS_DIR)/sdc/gubbio_zsu_func.sdc: $(LAYOUT_CONSTRAINTS)
	mkdir -p $(@D) $(VIEWS_DIR)/model_sdc
	cp $(filter %.sdc,$(filter-out $(LAYOUT_SDC) %_build.sdc,$^)) $(@D)/
	for sdc in $(@D)/*.sdc; do sed '/set_driving_cell/d' $$sdc > $(VIEWS_DIR)/model_sdc/$$(basename $$sdc); done
	! grep -l set_driving_cell $(VIEWS_DIR)/model_sdc/*.sdc

$(VIEWS_DIR)/gubbio_zsu_%.lib: $(LAYOUT_RESULTS)/6_final.odb $(VIEWS_DIR)/gubbio_zsu.lef \
    $(VIEWS_DIR)/sdc/gubbio_zsu_func.sdc $(LAYOUT_ROOT)/flow/timing_model.tcl
	LAYOUT_ODB=$< LAYOUT_PARASITICS=$(VIEWS_DIR)/parasitics LAYOUT_MODEL=$@ \
	  LAYOUT_MODEL_SDC=$(VIEWS_DIR)/model_sdc/gubbio_zsu_func.sdc \
	  $(LAYOUT_FLOW) CORNERS=$* RUN_LOG_NAME_STEM=7_model_$* run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/timing_model.tcl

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

# The pictures that the README and the specification show, from the
# routed block of this build: the layout scaled down, and the spare map
pictures-commit: $(LAYOUT_DIR)/gubbio_zsu_routed.png $(LAYOUT_DIR)/gubbio_zsu_spares.png
	convert $(LAYOUT_DIR)/gubbio_zsu_routed.png -resize 440x520 -colors 256 PNG8:$(LAYOUT_ROOT)/runs/route_final.png
	cp $(LAYOUT_DIR)/gubbio_zsu_spares.png $(LAYOUT_ROOT)/doc/spare_map.png

# The spare groups and revision ties over the routed block
layout-spare-map: $(LAYOUT_DIR)/gubbio_zsu_spares.png

$(LAYOUT_DIR)/gubbio_zsu_spares.png: $(LAYOUT_FINAL)/gubbio_zsu.def $(LAYOUT_ROOT)/flow/spare_map.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_PIXELS=800 $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/flow/spare_map.tcl

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def $(LAYOUT_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

# LAYOUT_CHECK_CASE names an edit from tests/cases that the check makes to
# the design it read, to show that it fails on it
LAYOUT_CHECK_CASE ?=

layout_check = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(1) CHECK_CONFIG=$(LAYOUT_CHECKED) \
	  CHECK_SYNTH_REPORT=$(basename $(LAYOUT_NETLIST)).cells.rpt CHECK_STAGE=$(2) \
	  CHECK_CASE=$(if $(LAYOUT_CHECK_CASE),$(abspath $(LAYOUT_CHECK_CASE))) \
	  $(LAYOUT_VIEWER) -no_splash -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-check: $(LAYOUT_DIR)/gubbio_zsu_placed.def
	$(call layout_check,$<,placed)

# The routed block, where the spare cells are counted and measured again,
# and the GDS is searched for metal over their free outputs.
# LAYOUT_ACCESS_CASE names a case from tests/cases that edits a copy of
# the GDS first, to show that the access check fails on it.
LAYOUT_ACCESS_CASE ?=
LAYOUT_ACCESS_PINS  = $(LAYOUT_DIR)/reports/spare_outputs.txt
LAYOUT_ACCESS_GDS   = $(if $(LAYOUT_ACCESS_CASE),$(LAYOUT_DIR)/reports/spare_access_case.gds,$(LAYOUT_FINAL)/gubbio_zsu.gds)
LAYOUT_PYTHON      ?= $(or $(PYTHON_EXE),python3)

layout-check-final: $(LAYOUT_FINAL)/gubbio_zsu.def $(LAYOUT_FINAL)/gubbio_zsu.gds
	mkdir -p $(dir $(LAYOUT_ACCESS_PINS))
	rm -f $(LAYOUT_ACCESS_PINS)
	status=0; CHECK_ACCESS_PINS=$(LAYOUT_ACCESS_PINS) $(call layout_check,$<,final) || status=1; \
	if [ -n "$(LAYOUT_ACCESS_CASE)" ]; then \
	  $(LAYOUT_PYTHON) $(abspath $(LAYOUT_ACCESS_CASE)) $(LAYOUT_FINAL)/gubbio_zsu.gds \
	    $(LAYOUT_ACCESS_PINS) gubbio_zsu $(LAYOUT_ACCESS_GDS) || status=1; \
	fi; \
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/spare_access/spare_access.py $(LAYOUT_ACCESS_GDS) \
	  $(LAYOUT_ACCESS_PINS) gubbio_zsu || status=1; \
	exit $$status

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	rm -rf $(LAYOUT_STAMPS)
	rm -f $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.png

# =============================================================================
# Places of the spare groups
# =============================================================================

# The table flow/spare_sites.tsv that the placement step reads, written
# anew by the search on a globally placed database (by default this
# build's). Run it after a change that moves the cells, and commit the
# table; the spare distance of layout-check and layout-check-final judges
# the places on every build.
SPARE_PLACED_ODB ?= $(LAYOUT_RESULTS)/3_3_place_gp.odb
SPARE_SITES_NOTE ?= the global placement $(SPARE_PLACED_ODB)

spare-sites:
	test -f $(SPARE_PLACED_ODB)
	SPARE_PLACED_ODB=$(SPARE_PLACED_ODB) SPARE_SITES_OUT=$(LAYOUT_ROOT)/flow/spare_sites.tsv \
	  SPARE_SITES_NOTE="$(SPARE_SITES_NOTE)" \
	  $(LAYOUT_FLOW) RUN_LOG_NAME_STEM=3_spare_search run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/spare_search.tcl
