# ============================================================================
# cell_searcher_capture.sdc   At-speed scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 13.333
set apb_period  40.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -setup 1.2  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture: the chains are loaded and scan is off for the capture pulses, so
# the flip-flops take their functional data and the clock gates follow their
# enables, at the functional periods.
set_case_analysis 0 [get_ports scan_en]

# Test mode stays on from the shift, so each reset synchronizer passes its
# port reset straight through to the registers of its domain.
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

# The SRAM view characterizes addr0, addr1 and wmask0 to 0.04 ns only and
# its other inputs default to 0.5 ns. The same 0.5 ns holds for every pin,
# so that the SRAM inputs see one limit.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Sample port, west edge
set sample_inputs [get_ports {smp_valid smp_strobe smp_i[*] smp_q[*]}]
set_input_delay  {*}$core_edge -max 6.0 $sample_inputs
set_input_delay  {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 6.0 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_ready]

# Result record, south edge
set_input_delay  {*}$core_edge -max 6.0 [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max 5.3 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# APB slave and interrupt, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# Scan chains, south edge: chains 0 to 6 on clk, chain 7 on pclk. Scan data
# is not taken in this mode, and the ports keep the budget of the other
# ports of their clock, as in the functional mode.
set core_scan_inputs  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay  {*}$core_edge -max 6.0  [get_ports $core_scan_inputs]
set_input_delay  {*}$core_edge -min 0.0  [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max 6.0  [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0.0  [get_ports $core_scan_outputs]
set_input_delay  {*}$apb_edge  -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and reaches the registers of both clocks
# through the synchronizer bypass. The tester holds it steady from the end of
# the shift through the capture pulses, so its delay is bounded by one period
# of each clock and it has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $apb_period  -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded in the same way for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_ports presetn] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $apb_period  -from [get_ports presetn] -to [get_clocks pclk]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# clk to pclk: the end event is a request that a two-stage synchronizer
# takes, and its record word is held until the acknowledge returns. The
# path is bounded by one pclk period and has no hold check.
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk: the command and its settings cross in the same way. The path
# is bounded by one clk period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
