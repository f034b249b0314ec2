# =============================================================================
# pdn.tcl : block power grid, met1 rails to met5 straps
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------

# met5 repeats at the chip grid's pitch, so that the chip's grid lines up
# with the block's straps.
set chip_pitch $::env(CHIP_GRID_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch $chip_pitch -offset [expr {$chip_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The core's met5 straps run over each macro and drop onto its met4 ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
