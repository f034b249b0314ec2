# ===========================================================================
# gubbio_zsu_common.toml : sign-off entries shared by both grades
# ===========================================================================

[files]
synth = "build/synth/gubbio_zsu.v"
def   = "build/layout/final/gubbio_zsu.def"
gds   = "build/layout/final/gubbio_zsu.gds"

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
committed = "views/gubbio_zsu.lef"
built     = "build/views/gubbio_zsu.lef"

[[rebuilt]]
committed = "views/gubbio_zsu_*.lib"
built     = "build/views/gubbio_zsu_*.lib"
