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
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
