# ===========================================================================
# gubbio_zsu.toml : sign-off configuration of the gubbio_zsu level
# ===========================================================================

include = "signoff/gubbio_zsu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/gubbio_zsu.v"
def   = "build/layout/final/gubbio_zsu.def"
gds   = "build/layout/final/gubbio_zsu.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gubbio_zsu_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gubbio_zsu_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gubbio_zsu_shift.sdc"]

# ---------------------------------------------------------------------------
# Test-mode port budgets, 10 ns each way of the 40 ns test clock
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
