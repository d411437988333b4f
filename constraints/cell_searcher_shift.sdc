# ============================================================================
# cell_searcher_shift.sdc     Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 50.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -setup 1.2  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Each reset synchronizer passes its port reset straight through, so a 0
# shifted into a synchronizer stage never clears a domain.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads, derates and design rules
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry a wider derate at
# every corner, and its setup checks a wider late derate.
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_check $sram_cell

# The same 0.5 ns limit as in functional mode, for the SRAM inputs.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Ports on clk
set core_inputs [get_ports {smp_valid smp_strobe smp_i[*] smp_q[*] res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {smp_ready res_valid res_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 20.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# Ports on pclk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay  {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and reaches the registers of both clocks
# through the synchronizer bypass. Its delay is bounded by one shift period
# and it has no hold check, because the tester holds it steady while the
# chains shift.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n] -to [get_clocks {clk pclk}]
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded in the same way for the same reason.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports presetn] -to [get_clocks {clk pclk}]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Every chain stays on one clock, so only functional paths cross, and the
# two clocks keep their functional relation: asynchronous. clk to pclk is
# bounded by one period and has no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk likewise.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
