# ===========================================================================
# gubbio_zsu_100.toml : sign-off configuration at 100 MHz
# ===========================================================================

include = ["signoff/gubbio_zsu.limits.toml", "signoff/gubbio_zsu_common.toml"]
design  = "build/grade/gubbio_zsu_100.json"
patience = 3

# The design file is design.json with core_clk at 10 ns, written by
# make grade-design, so that the testbench also runs at the grade's period.

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# Every mode reads the grade's period, because capture and shift take their
# crossing bounds from it while their own clocks stay at 40 ns.
[[mode]]
name = "func"
sdc  = ["constraints/gubbio_zsu_func.sdc"]
vars = { core_period = "10.0" }

[[mode]]
name = "capture"
sdc  = ["constraints/gubbio_zsu_capture.sdc"]
vars = { core_period = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/gubbio_zsu_shift.sdc"]
vars = { core_period = "10.0" }

# ---------------------------------------------------------------------------
# Scan ports in func
# ---------------------------------------------------------------------------

# Scan ports are static in func; a quarter period each way keeps them timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 10.0
