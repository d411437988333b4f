# ============================================================================
# pdn.tcl                Power grid on met1, met4 and met5
# ============================================================================
source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met4 straps stop at the macro halos and at the keep-out obstruction. met5
# straps run from die edge to die edge, over the macros and the keep-out, so
# that each can be fed at its west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins {met5}
add_pdn_stripe -grid core -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set core [$block getCoreArea]
set west_box [[find_macro u_hist_ram0] getBBox]
set east_box [[find_macro u_fft_ram0] getBBox]
set slot [um [expr {[$east_box xMin] - [$west_box xMin]}]]
set met4_pitch [expr {round($slot / $met4_pairs_per_slot * 200.0) / 200.0}]
set gap_centre [um [expr {([$west_box xMax] + [$east_box xMin]) / 2 - [$core xMin]}]]
set pair_half [expr {$met4_strap_width + $met4_pair_spacing / 2.0}]
set met4_offset [expr {round(fmod($gap_centre - $pair_half, $met4_pitch) * 200.0) / 200.0}]
puts [format "met4 pairs: pitch %.3f um, offset %.3f um" $met4_pitch $met4_offset]
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width \
  -pitch $met4_pitch -spacing $met4_pair_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM rings are on met4 (vccd1, vssd1). The met5 straps that cross a
# macro land on them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/pdn_$net.rpt
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Both ends of every met5 strap, on the die's west and east edges
set die [$block getDieArea]
set feeds {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set half_width [um [expr {([$box yMax] - [$box yMin]) / 2}]]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMin]] + $half_width}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMax]] - $half_width}] $y]
    }
  }
  if {![llength $points]} { error "no met5 strap of $net spans the die" }
  lappend feeds "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [expr {[llength $points] / 2}] met5 straps fed at both ends"
}
set handle [open $out_dir/power_sources.toml w]
puts $handle [join $feeds "\n"]
close $handle

save_stage pdn
