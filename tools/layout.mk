# =============================================================================
# layout.mk : place-and-route tool for the layout flow
# =============================================================================

LAYOUT_ROUTER ?= /usr/local/bin/laypnr

# -----------------------------------------------------------------------------
# Options of the tool's own
# -----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# The bound itself is a layout setting (CTS_SKEW_LIMIT).
export CTS_SKEW_OPTION = -max_skew

# laypnr's hold repair also pads endpoints that already meet the margin,
# unless told to mend only those that miss it.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# A metal revision routes its changed nets with antenna repair by layer
# change alone: laypnr's detailed router then mends an antenna with a
# metal bridge and adds no cell.
export ECO_ROUTE_OPTIONS = -bridge_antennas

# Version line, which the layout stage stamps hold
LAYOUT_ROUTER_VERSION := $(shell $(LAYOUT_ROUTER) -version 2>/dev/null | head -n 1)
