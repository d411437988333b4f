# ============================================================================
# cell_searcher.limits.toml      Sign-off limits of the cell searcher
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 76000                      # ceiling, twice the estimated 38,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
# Each of the eight SRAMs is taken at 5 mW, all active at once.
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ----------------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"             # core clock, 75 MHz at ss_100C_1v60
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]       # hold, setup

[[timing.clock]]
name           = "pclk"            # APB clock, 25 MHz, asynchronous to clk
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Clocks, scan shift mode (20 MHz on both clock ports)
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Clocks, at-speed scan capture
# ----------------------------------------------------------------------------
# Capture (scan enable low, test mode high) pulses the functional clocks at
# their functional periods, so it is held to the functional limits. The
# entries bind once the configuration has a mode of this name.
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]
optional       = true

[[timing.clock]]
name           = "pclk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]
optional       = true

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------
# Sample port and NPSS subframe strobe (west edge), on clk.
[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]             # smp_ready, held to the sample budget

# Result record (south edge), on clk.
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]             # res_ready, held to the sample budget
output_ns = [0.0, 5.3]

# APB slave (south edge), on pclk.
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Interrupt (south edge), on pclk.
[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Port budgets, scan shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Port budgets, at-speed scan capture: those of the functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["smp_*"]
modes     = ["capture"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
optional  = true

[[timing.port]]
name      = ["res_*"]
modes     = ["capture"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 5.3]
optional  = true

[[timing.port]]
name      = ["apb_*"]
modes     = ["capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
optional  = true

[[timing.port]]
name      = ["irq"]
modes     = ["capture"]
output_ns = [0.0, 20.0]
optional  = true

# ----------------------------------------------------------------------------
# Drivers and loads, every port and mode
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------
# A pass must end within 2 ms at 75 MHz.
[[goal]]
figure = "bench_pass_cycles"
max    = 150000

# One pass is 504 cell IDs x 4 frame-timing shifts x 132 resource elements,
# 266,112 lane-cycles for any lane count, as in the 512-word plan. The bench
# reads the lane count from the block. At most 1,888 lane-cycles (0.7%) of
# fill, drain and idle lanes in a last group are allowed.
[[goal]]
figure = "pass_lane_cycles"
value  = "bench_pass_cycles * bench_lanes"
min    = 266112
max    = 268000

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------
# The die is a wide 3:2 rectangle. Its free area (the core less the eight
# macros with their 15 um halos and the keep-out) is filled to 46% by the
# 428,890 um2 of standard cells placed at RTL freeze, which gives about
# 2,091.7 x 1,394.5 um. The bounds hold that utilization within 45.5% and
# 46.5%.
[[goal]]
figure = "die_area_um2"
min    = 2906000
max    = 2928000
