# ===========================================================================
# gubbio_zsu.toml : sign-off configuration at 80 MHz
# ===========================================================================

include = ["signoff/gubbio_zsu.limits.toml", "signoff/gubbio_zsu_common.toml"]
design  = "design.json"
patience = 3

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
# Scan ports in func
# ---------------------------------------------------------------------------

# Scan ports are static in func; a quarter period each way keeps them timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.125]
output_ns = [0.0, 3.125]
