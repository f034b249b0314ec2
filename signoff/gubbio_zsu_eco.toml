# ===========================================================================
# gubbio_zsu_eco.toml : sign-off configuration of release 1.3, a metal
# revision of release 1.2
# ===========================================================================

include = "signoff/gubbio_zsu.limits.toml"
name = "gubbio_zsu_eco"
# The patched copy of the sources that make writes (flow/metal.mk)
design  = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/synth/gubbio_zsu.v"
def   = "build/eco/layout/final/gubbio_zsu.def"
gds   = "build/eco/layout/final/gubbio_zsu.gds"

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

# Scan ports are static in func; a quarter period each way keeps them timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.125]
output_ns = [0.0, 3.125]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# SRAM pins with a limit that no cell meets
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the kit's SRAM view limits address and mask slew to 40 ps, which no sky130hd cell meets at the slow corner; the pins are held to the SDC's limit, with a large driver placed next to each"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_fifo.wr_gray", "u_config.u_fifo.rd_gray", "u_config.core_link_up"]
reason = "Gray-coded FIFO pointers and the core link-up flag, each through a two-flop zsu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a zsu_reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["config_data[12]", "config_data[13]"]
reason = "reserved bits of a packet's first word; the parser decodes only the opcode and the 12-bit address"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "zsu_revision"
reason = "revision number: tie cell outputs, constant by design"

# ---------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_1_3/gubbio_zsu.lef"
built     = "build/eco/views/gubbio_zsu.lef"

[[rebuilt]]
committed = "views/release_1_3/gubbio_zsu_*.lib"
built     = "build/eco/views/gubbio_zsu_*.lib"

# ---------------------------------------------------------------------------
# Metal revision of release 1.2
# ---------------------------------------------------------------------------

[frozen]
start  = "build/layout/final/gubbio_zsu.def"
keep   = ["placement", "base_layers", "clock_tree", "outline", "pins", "pin_order"]
layers = ["via4", "met5"]
reason = "release 1.3 changes release 1.2 in the revision layers alone (Design Specification, Section 19.5): every cell, its place and the fill stay, the clock tree, the outline and the pins stay, and via4 and met5 keep every shape. li1 is not listed: each new mcon contact onto a cell pin is a via whose li1 pad lies inside the pin, which the table counts as an li1 change; the project's layer check compares the merged li1 of both GDS files"
