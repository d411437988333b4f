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

# At-speed scan capture: the functional clocks and port budgets, with scan
# enable low and test mode high, so that the resets bypass their
# synchronizers.
[[mode]]
name = "capture"
sdc  = ["constraints/cell_searcher_capture.sdc"]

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
# Scan ports in the functional and capture modes
# ----------------------------------------------------------------------------
# The chains end at these ports, so in func and capture they carry the
# budget of the clock of their chain: chain 7 is on pclk, the others on clk.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer and reset flag, so in shift the resets are held inactive and the chains shift through"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["capture"]
reason = "test_mode bypasses every reset synchronizer and reset flag, and the tester holds both resets inactive from the end of the shift through the capture pulses"

[[crossing]]
scheme = "synchroniser"
from   = ["busy", "u_command_cdc.dst_ack", "u_command_cdc.src_req", "u_status_cdc.dst_ack", "u_status_cdc.src_req"]
reason = "two-flop synchronizers of the command and status handshakes and of the busy flag"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted at once only on the clk registers and the clk side of both crossings, which take only each other's outputs, and on the pclk side at a pclk edge through the two-flop flag core_in_reset; released on each clock through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "asserted at once only on the APB registers and the pclk side of both crossings, which take only each other's outputs, and on the clk side at a clk edge through the two-flop flag apb_in_reset_c; released on each clock through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_command_cdc.src_hold"]
reason = "command word held in the source register until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.src_hold"]
reason = "status word held in the source register until the acknowledge returns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "registers are word-addressed, and no register field lies in these write-data bits"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field lies in these bits, which read as zero"

# ----------------------------------------------------------------------------
# Registers moved by synthesis
# ----------------------------------------------------------------------------
# Yosys takes these pipeline registers into the registered read ports of the
# sequence and twiddle tables, and recodes the row code of a lane group, so
# the final netlist has no register of the same name and function.
[[retimed]]
registers = ["g_lane*.u_nsss_lane.s2_c*", "g_lane*.u_nsss_lane.s2_d_minus_c",
             "g_lane*.u_nsss_lane.grp_row", "u_fft_engine.u_butterfly.coefficient_*",
             "u_fft_engine.u_butterfly.multiplier"]
reason    = "synthesis moves them into the read ports of the sequence and twiddle tables and recodes the row code"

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

# Both ends of every met5 strap, on the die's west and east edges, where the
# chip's grid joins the block's.
# Feed points: generated by flow/pdn.tcl, spliced by scripts/splice_power_sources.py
sources.VDD = [
  ["met5", 0.800, 1370.880],
  ["met5", 2090.900, 1370.880],
  ["met5", 0.800, 1343.680],
  ["met5", 2090.900, 1343.680],
  ["met5", 0.800, 1316.480],
  ["met5", 2090.900, 1316.480],
  ["met5", 0.800, 1289.280],
  ["met5", 2090.900, 1289.280],
  ["met5", 0.800, 1262.080],
  ["met5", 2090.900, 1262.080],
  ["met5", 0.800, 1234.880],
  ["met5", 2090.900, 1234.880],
  ["met5", 0.800, 1207.680],
  ["met5", 2090.900, 1207.680],
  ["met5", 0.800, 1180.480],
  ["met5", 2090.900, 1180.480],
  ["met5", 0.800, 1153.280],
  ["met5", 2090.900, 1153.280],
  ["met5", 0.800, 1126.080],
  ["met5", 2090.900, 1126.080],
  ["met5", 0.800, 1098.880],
  ["met5", 2090.900, 1098.880],
  ["met5", 0.800, 1071.680],
  ["met5", 2090.900, 1071.680],
  ["met5", 0.800, 1044.480],
  ["met5", 2090.900, 1044.480],
  ["met5", 0.800, 1017.280],
  ["met5", 2090.900, 1017.280],
  ["met5", 0.800, 990.080],
  ["met5", 2090.900, 990.080],
  ["met5", 0.800, 962.880],
  ["met5", 2090.900, 962.880],
  ["met5", 0.800, 935.680],
  ["met5", 2090.900, 935.680],
  ["met5", 0.800, 908.480],
  ["met5", 2090.900, 908.480],
  ["met5", 0.800, 881.280],
  ["met5", 2090.900, 881.280],
  ["met5", 0.800, 854.080],
  ["met5", 2090.900, 854.080],
  ["met5", 0.800, 826.880],
  ["met5", 2090.900, 826.880],
  ["met5", 0.800, 799.680],
  ["met5", 2090.900, 799.680],
  ["met5", 0.800, 772.480],
  ["met5", 2090.900, 772.480],
  ["met5", 0.800, 745.280],
  ["met5", 2090.900, 745.280],
  ["met5", 0.800, 718.080],
  ["met5", 2090.900, 718.080],
  ["met5", 0.800, 690.880],
  ["met5", 2090.900, 690.880],
  ["met5", 0.800, 663.680],
  ["met5", 2090.900, 663.680],
  ["met5", 0.800, 636.480],
  ["met5", 2090.900, 636.480],
  ["met5", 0.800, 609.280],
  ["met5", 2090.900, 609.280],
  ["met5", 0.800, 582.080],
  ["met5", 2090.900, 582.080],
  ["met5", 0.800, 554.880],
  ["met5", 2090.900, 554.880],
  ["met5", 0.800, 527.680],
  ["met5", 2090.900, 527.680],
  ["met5", 0.800, 500.480],
  ["met5", 2090.900, 500.480],
  ["met5", 0.800, 473.280],
  ["met5", 2090.900, 473.280],
  ["met5", 0.800, 446.080],
  ["met5", 2090.900, 446.080],
  ["met5", 0.800, 418.880],
  ["met5", 2090.900, 418.880],
  ["met5", 0.800, 391.680],
  ["met5", 2090.900, 391.680],
  ["met5", 0.800, 364.480],
  ["met5", 2090.900, 364.480],
  ["met5", 0.800, 337.280],
  ["met5", 2090.900, 337.280],
  ["met5", 0.800, 310.080],
  ["met5", 2090.900, 310.080],
  ["met5", 0.800, 282.880],
  ["met5", 2090.900, 282.880],
  ["met5", 0.800, 255.680],
  ["met5", 2090.900, 255.680],
  ["met5", 0.800, 228.480],
  ["met5", 2090.900, 228.480],
  ["met5", 0.800, 201.280],
  ["met5", 2090.900, 201.280],
  ["met5", 0.800, 174.080],
  ["met5", 2090.900, 174.080],
  ["met5", 0.800, 146.880],
  ["met5", 2090.900, 146.880],
  ["met5", 0.800, 119.680],
  ["met5", 2090.900, 119.680],
  ["met5", 0.800, 92.480],
  ["met5", 2090.900, 92.480],
  ["met5", 0.800, 65.280],
  ["met5", 2090.900, 65.280],
  ["met5", 0.800, 38.080],
  ["met5", 2090.900, 38.080]
]
sources.VSS = [
  ["met5", 0.800, 1384.480],
  ["met5", 2090.900, 1384.480],
  ["met5", 0.800, 1357.280],
  ["met5", 2090.900, 1357.280],
  ["met5", 0.800, 1330.080],
  ["met5", 2090.900, 1330.080],
  ["met5", 0.800, 1302.880],
  ["met5", 2090.900, 1302.880],
  ["met5", 0.800, 1275.680],
  ["met5", 2090.900, 1275.680],
  ["met5", 0.800, 1248.480],
  ["met5", 2090.900, 1248.480],
  ["met5", 0.800, 1221.280],
  ["met5", 2090.900, 1221.280],
  ["met5", 0.800, 1194.080],
  ["met5", 2090.900, 1194.080],
  ["met5", 0.800, 1166.880],
  ["met5", 2090.900, 1166.880],
  ["met5", 0.800, 1139.680],
  ["met5", 2090.900, 1139.680],
  ["met5", 0.800, 1112.480],
  ["met5", 2090.900, 1112.480],
  ["met5", 0.800, 1085.280],
  ["met5", 2090.900, 1085.280],
  ["met5", 0.800, 1058.080],
  ["met5", 2090.900, 1058.080],
  ["met5", 0.800, 1030.880],
  ["met5", 2090.900, 1030.880],
  ["met5", 0.800, 1003.680],
  ["met5", 2090.900, 1003.680],
  ["met5", 0.800, 976.480],
  ["met5", 2090.900, 976.480],
  ["met5", 0.800, 949.280],
  ["met5", 2090.900, 949.280],
  ["met5", 0.800, 922.080],
  ["met5", 2090.900, 922.080],
  ["met5", 0.800, 894.880],
  ["met5", 2090.900, 894.880],
  ["met5", 0.800, 867.680],
  ["met5", 2090.900, 867.680],
  ["met5", 0.800, 840.480],
  ["met5", 2090.900, 840.480],
  ["met5", 0.800, 813.280],
  ["met5", 2090.900, 813.280],
  ["met5", 0.800, 786.080],
  ["met5", 2090.900, 786.080],
  ["met5", 0.800, 758.880],
  ["met5", 2090.900, 758.880],
  ["met5", 0.800, 731.680],
  ["met5", 2090.900, 731.680],
  ["met5", 0.800, 704.480],
  ["met5", 2090.900, 704.480],
  ["met5", 0.800, 677.280],
  ["met5", 2090.900, 677.280],
  ["met5", 0.800, 650.080],
  ["met5", 2090.900, 650.080],
  ["met5", 0.800, 622.880],
  ["met5", 2090.900, 622.880],
  ["met5", 0.800, 595.680],
  ["met5", 2090.900, 595.680],
  ["met5", 0.800, 568.480],
  ["met5", 2090.900, 568.480],
  ["met5", 0.800, 541.280],
  ["met5", 2090.900, 541.280],
  ["met5", 0.800, 514.080],
  ["met5", 2090.900, 514.080],
  ["met5", 0.800, 486.880],
  ["met5", 2090.900, 486.880],
  ["met5", 0.800, 459.680],
  ["met5", 2090.900, 459.680],
  ["met5", 0.800, 432.480],
  ["met5", 2090.900, 432.480],
  ["met5", 0.800, 405.280],
  ["met5", 2090.900, 405.280],
  ["met5", 0.800, 378.080],
  ["met5", 2090.900, 378.080],
  ["met5", 0.800, 350.880],
  ["met5", 2090.900, 350.880],
  ["met5", 0.800, 323.680],
  ["met5", 2090.900, 323.680],
  ["met5", 0.800, 296.480],
  ["met5", 2090.900, 296.480],
  ["met5", 0.800, 269.280],
  ["met5", 2090.900, 269.280],
  ["met5", 0.800, 242.080],
  ["met5", 2090.900, 242.080],
  ["met5", 0.800, 214.880],
  ["met5", 2090.900, 214.880],
  ["met5", 0.800, 187.680],
  ["met5", 2090.900, 187.680],
  ["met5", 0.800, 160.480],
  ["met5", 2090.900, 160.480],
  ["met5", 0.800, 133.280],
  ["met5", 2090.900, 133.280],
  ["met5", 0.800, 106.080],
  ["met5", 2090.900, 106.080],
  ["met5", 0.800, 78.880],
  ["met5", 2090.900, 78.880],
  ["met5", 0.800, 51.680],
  ["met5", 2090.900, 51.680],
  ["met5", 0.800, 24.480],
  ["met5", 2090.900, 24.480]
]
# End of generated feed points
