# ============================================================================
# eco_leaf.tcl           Register clock pins off slow clock nets
# ============================================================================
source flow/common.tcl
set_thread_count 14

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
# The clock slew limit holds at the typical corner, so the pins are judged
# there, on the nominal extraction rules.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_lib
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

set script $out_dir/eco_leaf_extract.tcl
set handle [open $script w]
puts $handle [list read_db $out_dir/eco.odb]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle [list extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]
puts $handle [list write_spef $out_dir/eco_leaf_typical.spef]
close $handle
exec openroad -exit -no_splash -threads 14 $script >@ stdout 2>@ stderr
read_spef $out_dir/eco_leaf_typical.spef

# ----------------------------------------------------------------------------
# Leaf nets by tree
# ----------------------------------------------------------------------------
# R43's ECO rounds left three flip-flops at 208 to 238 ps (tt) on nets that
# also drive up to 14 clkbuf_16 inputs, and no earlier stage looks at a
# single slow pin whose driver is already the strongest buffer. Each such
# pin moves to the nearest fast net of the same tree, below the same clock
# gate or port.
set pin_limit   0.140
set spare_limit 0.110
set flop        {^sky130_fd_sc_hd__s?e?df[a-z]*_[0-9]+$}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  error "clock tree deeper than 32 buffers above [$net getName]"
}

proc worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set slow_pins {}
set spares [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp $flop [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} continue
  set root [[tree_root $net] getName]
  set worst [worst_slew $net]
  if {$worst < $spare_limit && [regexp {__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    dict lappend spares $root [list $net {*}[[$driver getInst] getLocation]]
  }
  foreach iterm $flops {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $pin_limit} { lappend slow_pins [list $iterm $net $root $slew] }
  }
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------
set moved_pins 0
set changed {}
foreach entry $slow_pins {
  lassign $entry iterm net root slew
  if {![dict exists $spares $root]} {
    error "no net below [$net getName]'s root $root is under $spare_limit ns"
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach spare [dict get $spares $root] {
    lassign $spare candidate cx cy
    if {$candidate eq $net} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no other net below $root for [$iterm getName]" }
  $iterm disconnect
  $iterm connect $best
  lappend changed $net $best
  incr moved_pins
  puts [format "eco_leaf: %s at %.3f ns on %s moves to %s, driver %.1f um away" [$iterm getName] \
    $slew [$net getName] [$best getName] [um $best_distance]]
}
puts "eco_leaf: $moved_pins clock pins moved"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} {met1 0.6 met2 0.2 met3 0.15 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
if {$moved_pins > 0} {
  remove_fillers
  global_route -start_incremental -congestion_iterations 200
  global_route -end_incremental -congestion_iterations 200
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set route_args [list -output_drc $out_dir/eco_leaf_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set antenna_round 0
  while {[antenna_nets $out_dir/eco_leaf_antenna.rpt] > 0 && $antenna_round < 3} {
    incr antenna_round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route {*}$route_args
  }
  filler_placement {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
}
save_stage eco_leaf

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set violations [expr {$moved_pins > 0 ? [drt::detailed_route_num_drvs] : 0}]
set handle [open $out_dir/eco_leaf_metrics.txt w]
puts $handle [format "%-24s %d" clock_pins_moved $moved_pins]
puts $handle [format "%-24s %d" drc_violations $violations]
puts $handle [format "%-24s %d" antenna_violations [antenna_nets $out_dir/eco_leaf_antenna.rpt]]
close $handle
