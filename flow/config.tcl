# ============================================================================
# config.tcl             Flow settings of the cell searcher by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design        cell_searcher
set out_dir       [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/cell_searcher"}]
set macro_dir     $out_dir/macros

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib      $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef      $macro_dir/$sram_master.lef
set sram_lib      $macro_dir/$sram_master.lib
set withdrawn_sram_pattern {sky130_sram_*32x512*}

set site          unithd
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell      sky130_fd_sc_hd__conb_1

# Probe cells carry metal on every layer. Low-power cells need other
# supplies, and delay cells are kept for hold repair.
set dont_use {
  sky130_fd_sc_hd__probe_p_*     sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*      sky130_fd_sc_hd__clkdlybuf4s*
}
set port_buffer   sky130_fd_sc_hd__buf_4

set sdc_func      constraints/cell_searcher_func.sdc
set sdc_shift     constraints/cell_searcher_shift.sdc
set sdc_capture   constraints/cell_searcher_capture.sdc
set async_inputs  {rst_n presetn}
set threads       4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps    13333
set synth_abc_driver   sky130_fd_sc_hd__buf_1
set synth_abc_load_ff  5
set synth_adder_map    $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flip-flops with an enable have a slow scan twin (sedfxtp), so enables are
# mapped as a mux in front of a plain flip-flop.
set synth_dont_use     {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Derived at RTL freeze from the placed standard-cell area of 428,890 um2
# (run R3) by the formula of specification section 11.1. The die is 3:2 with
# a margin of 10 um on every side, and the core snaps to whole sites and rows
# inside it.
set die_width          2091.7
set die_height         1394.5
set die_margin         10.0

# The keep-out square is measured from the die's northeast corner.
set keepout_fraction   0.2
set macro_halo         15.0
set macro_edge_gap     10.0
set south_strip        50.0
# Every net between the energy store in the street and the port-0 pins of
# u_eng_ram1 and u_eng_ram3 runs through the channel's west mouth. At 80 um
# (81.22 with the tile rule) global routing overflowed there in 33 regions
# (run R10, before detailed routing).
set east_channel       100.0

# Global routing cuts the die into square tiles of this pitch from its
# origin (15 met2 tracks). The edge of a macro that carries its port-0 pins
# stands this far into the tile beyond it, so that the pins lie in a tile
# that the macro barely covers. With the south row's top edge 3.45 um into
# its tile, the reroute after repair overflowed along u_eng_ram1 (run R9).
# The strip, the east channel and the north margin grow by less than a
# tile to meet it.
set gcell_pitch        6.9
set pin_edge_offset    0.8
# Channels between macros up to this height or width get a soft blockage,
# so that the placer leaves them to buffers and wires. The east channel
# (about 102 um) is one of them: with it open, the placer put lane and
# energy-store logic there (2,396 cells, R12), and the full route after
# repair at global routing overflowed in its horizontal layers, met1 and
# met3, which are its only way to the port-0 pins of u_eng_ram1 and
# u_eng_ram3.
set soft_channel_max   110.0

# A row shorter than the tap pitch gets no tap cell.
set min_row_width      14.0

# Instance, row, slot (0 is west), orientation. South row faces north (MX),
# north row faces south (R0); the east stack stands on slot 3.
set macro_plan {
  u_hist_ram0 south 0 MX
  u_fft_ram0  south 1 MX
  u_eng_ram0  south 2 MX
  u_eng_ram1  south 3 MX
  u_hist_ram1 north 0 R0
  u_fft_ram1  north 1 R0
  u_eng_ram2  north 2 R0
  u_eng_ram3  east  3 R0
}

# Pin order, west edge north to south. The south pins stand in groups at
# the mouths of the south-row gaps (1 is the west gap), each group west to
# east in the order given.
set pin_hor_layer      met3
set pin_ver_layer      met2
set west_pins          {clk rst_n smp_valid smp_ready smp_strobe smp_i[*] smp_q[*]}
set west_pin_pitch     6.8
set south_pin_groups {
  1 {pclk presetn apb_* irq}
  2 {res_*}
  3 {scan_en test_mode scan_in[*] scan_out[*]}
}
set south_pin_pitch    0.92

# The south strip takes no logic: a soft blockage keeps the placer out and
# lets port buffers and repeaters in. The tie cells of the port-1 pins that
# face the strip stand locked under their pins (floorplan.tcl).

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.48
set rail_pitch         5.44
set met4_strap_width   1.6
# The met4 pairs repeat 19 times a macro slot (about 27.6 um), so that one
# pair stands in the middle of every south-row gap and feeds the rows there.
set met4_pairs_per_slot 19
set met4_pair_spacing  4.4
set met5_strap_width   1.6
set met5_strap_pitch   27.2
set met5_strap_offset  13.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The lowest density that the free area allows is 0.576 with the pocket
# north of the east stack blocked (floorplan.tcl), 0.544 without it.
set place_density      0.58
set place_timing       [expr {[info exists ::env(PLACE_TIMING)] ? $::env(PLACE_TIMING) : 1}]
# Threads of the placement and later stages. Results repeat exactly only at
# a fixed count, so it is pinned here.
set place_threads      8
set utilization_target 46.0
set utilization_limit  60.0
set slew_margin        20
# A buf_4 drives 600 um of met2 or met3 (105 fF) within 0.47 ns at ss, so
# 400 um leaves room for a routed detour of one and a half times the
# estimate (specification section 11.9).
set max_wire_length    400
set cap_margin         20

# Scan chains: eight, by clock domain, ports scan_in[i] and scan_out[i]
set scan_chains        {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer      met1
set max_routing_layer      met4
set min_clk_routing_layer  met3
set top_supply_layer       met5
set layer_adjustments      {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
