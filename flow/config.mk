# =============================================================================
# config.mk : layout settings for gubbio_zsu
# =============================================================================

LAYOUT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(LAYOUT_ROOT)/flow
KIT_DIR     ?= $(LAYOUT_ROOT)/build/kit

include $(KIT_DIR)/kit.mk

export DESIGN_NAME     = gubbio_zsu
export DESIGN_NICKNAME = gubbio_zsu
export PLATFORM        = sky130hd

# -----------------------------------------------------------------------------
# Netlist and kit
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(LAYOUT_ROOT)/build/synth/gubbio_zsu.v
export SDC_FILE            ?= $(LAYOUT_ROOT)/constraints/gubbio_zsu.sdc

export ADDITIONAL_LEFS = $(KIT_SRAM_LEFS)
export ADDITIONAL_LIBS = $(KIT_SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach lef,$(KIT_SRAM_LEFS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(basename $(notdir $(lef))).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIB) $(KIT_SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIB) $(KIT_SRAM_LIBS)

export DONT_USE_CELLS += $(KIT_DONT_USE)

# Layer RC fitted to OpenRCX on the routed block (make closure-rc), in
# place of the platform's values. The detailed placement step still reads
# the platform's file for its own report.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# outline.tcl sets DIE_AREA and CORE_AREA from the netlist, and
# floorplan.tcl places macros and pins once the rows exist
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.2

# Core width frozen at RTL freeze, from the frozen synthesis at 46%; the
# outline computed from the netlist is still reported beside it
export FLOORPLAN_CORE_WIDTH  = 1612.76
export MACRO_PLACE_HALO      = 5.0 5.0
export MACRO_SIDE_CHANNEL    = 30.0

# met5 straps repeat at the chip grid's pitch
export CHIP_GRID_PITCH       = 180.0

# wrappers from south to north
export MACRO_COLUMN_WEST     = u_ring0 u_bank0 u_bank1
export MACRO_COLUMN_EAST     = u_ring1 u_bank2 u_bank3 u_desc

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Pins stand four tracks apart. At the packed pitch of two met3 tracks the
# twenty configuration pins filled 26 um of the west edge, and the vertical
# wires that fan out from them overflowed the global route beside it.
export PLACE_PINS_ARGS        = -min_distance 4 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/group_weights.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/macro_drivers.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/padding.tcl

# Groups of spare cells that the RTL instantiates. All but the last are
# spread over the cells at the places of flow/spare_sites.tsv, which
# `make spare-sites` writes from a search that moves groups until every
# cell lies within SPARE_REACH of one, 35 um inside the specification's
# 150 um for legalization and repair. The last group stands at the centre
# of the register block's cells (SPARE_REGISTER_BLOCK), so that a change of
# the counters or the read multiplexer finds two groups near them.
export SPARE_GROUPS           = 49
export SPARE_REACH            = 115
export SPARE_SITES            = $(FLOW_DIR)/spare_sites.tsv
export SPARE_REGISTER_BLOCK   = u_regs.
export SPARE_REGISTER_GROUPS  = 2

# Weight of each gated clock net in global placement (group_weights.tcl).
# At 10 an assembler group stays about 200 um wide, as at release 1.2.
export GATED_CLOCK_WEIGHT     = 10

export SCAN_CHAINS            = 16
export SCAN_CHAIN_CFG         = 15
export SCAN_GATE_WINDOW       = 128
export MACRO_PIN_DRIVER       = sky130_fd_sc_hd__buf_16

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# cts.tcl builds the trees, cts_repair.tcl hangs the SRAM clocks on them,
# reads the constraints again and repairs both corners
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = $(KIT_CLOCK_BUFFERS)
export CLOCK_GATE_SIZES       = sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 \
                                sky130_fd_sc_hd__sdlclkp_1
export HOLD_FIX_CELLS         = $(KIT_HOLD_CELLS)

# Delay cells before each reset pin of the link synchronizer, whose removal
# from cfg_rst_n the test modes time with both clocks in phase: two cells
# give 1.9 ns at ss and 0.7 ns at ff against the 0.57 and 0.24 ns that the
# first layout at 10 ns missed by (flow/link_reset_delay.tcl)
export LINK_RESET_DELAY_CELL  = sky130_fd_sc_hd__dlygate4sd3_1
export LINK_RESET_DELAY_CELLS = 2

# Skew bound of each tree, well inside the 500 ps that port registers may
# stand from the mean arrival
export CTS_SKEW_LIMIT         = 0.25

# Setup slack that hold repair leaves on every path. With the flow's
# 0.15 ns, a delay cell for the out_valid hold path went onto the out_ready
# input net, ahead of all 32 out_data paths, and cost them 1.2 ns at
# release 1.2 (runs/setup_slack.rst). 0.80 ns lies under the setup slack
# that the block holds at global route without such cells.
export HOLD_REPAIR_SETUP_MARGIN = 0.80

# The setup and hold margins of the tree, global-route and routed-block
# repairs are read from the margin table, which make closure-margin-table
# writes from the measured slack movement to sign-off. A missing row stops
# the flow.
STAGE_MARGINS := $(FLOW_DIR)/stage_margins.tsv
STAGE_MARGIN_ROWS := $(shell awk -F '\t' '$$1 ~ /^(cts|grt|route)$$/ && $$2 ~ /^(setup|hold)$$/ {print $$1 "-" $$2 "=" $$NF}' $(STAGE_MARGINS))
ifneq ($(words $(STAGE_MARGIN_ROWS)),6)
$(error setup and hold rows of cts, grt and route expected in $(STAGE_MARGINS), found: $(STAGE_MARGIN_ROWS))
endif
stage_margin = $(patsubst $(1)=%,%,$(filter $(1)=%,$(STAGE_MARGIN_ROWS)))

export SETUP_SLACK_MARGIN    := $(call stage_margin,cts-setup)
export HOLD_SLACK_MARGIN     := $(call stage_margin,cts-hold)

# Slow-corner slew, on placement estimates, above which cts_repair.tcl gives
# a clock leaf the next larger buffer. Sign-off allows 150 ps at a register
# clock pin at the typical corner. On the first routed block the slow corner
# read 1.56 to 1.67 times the typical slew, and extraction 0.92 to 1.15 times
# the estimate at the tree stage: 0.150 x 1.56 / 1.15 = 0.20 ns.
export CTS_LEAF_SLEW          = 0.20

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# global_route.tcl sets the layer capacity. global_route_repair.tcl repairs
# timing with the kit's hold cells alone, and antennas.tcl, which it runs
# next, repairs antennas with a margin and reports timing. The stage's own
# timing repair, which takes any buffer for hold, and its antenna repair,
# which takes no margin, are left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1
export ANTENNA_RATIO_MARGIN  = 30

export GRT_SETUP_SLACK_MARGIN := $(call stage_margin,grt-setup)
export GRT_HOLD_SLACK_MARGIN  := $(call stage_margin,grt-hold)

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# -----------------------------------------------------------------------------
# Extraction and repair
# -----------------------------------------------------------------------------

# The routed block is extracted with the kit's rules at each corner, the
# typical corner included because sign-off judges clock slew there.
export ECO_CORNERS         = slow typical fast
export TYPICAL_LIB_FILES   = $(KIT_TYPICAL_LIB) $(KIT_SRAM_LIBS)

RCX_RULES_DIR              = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW      = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_TYPICAL   = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_FAST      = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# Typical-corner clock-pin slew that the round holds each leaf to, 5 ps
# inside sign-off's 150 ps. On the clean build this extraction read the
# worst register clock pin 1 ps above sign-off (135.3 against 134.4 ps).
export ECO_CLOCK_SLEW      = 0.145

# Percent of each slew limit that the round's design repair keeps in hand
export ECO_SLEW_MARGIN     = 5

# Margins of the round, over the movement from the routed block's
# extraction to sign-off's
export ECO_SETUP_SLACK_MARGIN := $(call stage_margin,route-setup)
export ECO_HOLD_SLACK_MARGIN  := $(call stage_margin,route-hold)

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
