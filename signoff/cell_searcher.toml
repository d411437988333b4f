# ============================================================================
# cell_searcher.toml     Sign-off configuration of the cell searcher
# ============================================================================

include = "signoff/cell_searcher.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/cell_searcher/synth.v"
odb   = "build/cell_searcher/final.odb"
gds   = "build/cell_searcher/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cell_searcher_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cell_searcher_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/cell_searcher/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The view limits these pins to 0.04 ns, which no cell of the kit meets. The
# flow reads a copy without that limit and the SDC sets 0.5 ns on the design.
[[timing.macro_pin]]
name   = ["u_*_ram*.u_macro/addr0", "u_*_ram*.u_macro/addr1", "u_*_ram*.u_macro/wmask0"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets"

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------
# The chains end at these ports, so in func they carry the budget of the
# clock of their chain: chain 7 is on pclk, the others on clk.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so in shift the resets are held inactive and the chains shift through"

[[crossing]]
scheme = "synchroniser"
from   = ["busy", "u_command_cdc.dst_ack", "u_command_cdc.src_req", "u_status_cdc.dst_ack", "u_status_cdc.src_req"]
reason = "two-flop synchronizers of the command and status handshakes and of the busy flag"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "released on each clock through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "released on each clock through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_command_cdc.src_hold"]
reason = "command word held in the source register until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.src_hold"]
reason = "status word held in the source register until the acknowledge returns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched to these ports after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
