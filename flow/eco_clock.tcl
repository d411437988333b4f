# ============================================================================
# eco_clock.tcl          Clock net repairs on the routed block
# ============================================================================
source flow/common.tcl
set_thread_count 14

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
read_kit
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# Extraction drops the router's patches from the database that it works
# on, so it runs in a session of its own, as in the ECO stage. The rules
# hold no via resistance, so the cuts take the kit's nominal values.
set script $out_dir/eco_clock_extract.tcl
set handle [open $script w]
puts $handle [list read_db $out_dir/route.odb]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle [list extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
puts $handle [list write_spef $out_dir/eco_clock_slow.spef]
close $handle
exec openroad -exit -no_splash -threads 14 $script >@ stdout 2>@ stderr
read_spef $out_dir/eco_clock_slow.spef

# ----------------------------------------------------------------------------
# Routing setup
# ----------------------------------------------------------------------------
foreach {layer adjustment} {met1 0.6 met2 0.2 met3 0.15 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
remove_fillers
global_route -start_incremental -congestion_iterations 200

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# Tree repair and the ECO rounds upsize and split clock nets, but a net whose
# driver is already the strongest clock buffer and whose loads are few is
# left as it is. In R41 the clk port buffer drove 0.35 pF of routed wire to
# the tree root 800 um east and to the register branch's delay chain, 0.58
# ns at ss after the ECO rounds. A repeater of the same buffer beside the
# load nearest the driver takes every load, so that both branches gain the
# same stage.
set slew_limit    0.5
set strong_buffer sky130_fd_sc_hd__clkbuf_16
set strong [[ord::get_db] findMaster $strong_buffer]
set repeaters {}
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    lappend loads $iterm
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$driver eq "NULL" || $worst <= $slew_limit} continue
  if {[[[$driver getInst] getMaster] getName] ne $strong_buffer} {
    puts "eco_clock: [$net getName] at $worst ns is driven by a weaker buffer, left to the ECO rounds"
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set nearest ""
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set index [llength $repeaters]
  set repeater [odb::dbInst_create $block $strong clkbuf_repeat_$index]
  set repeat_net [odb::dbNet_create $block clknet_repeat_$index]
  $repeat_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeat_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeat_net
  lassign [[$nearest getInst] getLocation] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lappend repeaters $repeater
  lappend moved $net $repeat_net
  puts [format "eco_clock: %s at %.3f ns: %d loads to %s beside %s" [$net getName] $worst \
    [llength $loads] [$repeater getName] [[$nearest getInst] getName]]
}
puts "eco_clock: [llength $repeaters] repeaters"
global_connect

# ----------------------------------------------------------------------------
# Registers in the south strip
# ----------------------------------------------------------------------------
# The strip's soft blockage binds only the global placer. In R41 the APB
# output registers apb_pready and apb_pslverr stood in the strip beside
# their pins, 430 um of clock wire below their leaf buffers in the street,
# and apb_pslverr's clock pin read 164 ps at tt. Each register there moves
# beside the buffer that drives its clock. Its data wires then run down the
# gap to the port logic in the strip (1.65 ns at ss unrepaired), so this
# stage comes ahead of the ECO rounds, which repair them.
set south_macro [find_macro u_hist_ram0]
set strip_top [expr {[[$south_macro getBBox] yMin] - [dbu $macro_halo]}]
set sequential {^sky130_fd_sc_hd__(s?e?df|dl|sdl)[a-z]*_[0-9]+$}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMin] >= $strip_top} continue
  if {![regexp $sequential [[$inst getMaster] getName]]} continue
  set clock_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net [$iterm getNet] }
  }
  if {$clock_net eq "NULL"} { error "[$inst getName] in the south strip has no clock net" }
  set leaf NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  if {$leaf eq "NULL"} { error "[$clock_net getName] has no driver" }
  lassign [$leaf getLocation] x y
  $inst setLocation $x $y
  lappend registers $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend moved $net }
  }
  puts [format "eco_clock: %s moves from the strip beside %s at (%.1f, %.1f) um" [$inst getName] \
    [$leaf getName] [um $x] [um $y]]
}
puts "eco_clock: [llength $registers] registers moved out of the strip"

# Only the repeaters and the moved registers move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters && $inst ni $registers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_iterations 200
foreach net $moved {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set route_args [list -output_drc $out_dir/eco_clock_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[antenna_nets $out_dir/eco_clock_antenna.rpt] > 0 && $antenna_round < 3} {
  incr antenna_round
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_args
}
filler_placement {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
save_stage eco_clock

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set handle [open $out_dir/eco_clock_metrics.txt w]
puts $handle [format "%-24s %d" repeaters [llength $repeaters]]
puts $handle [format "%-24s %d" strip_registers_moved [llength $registers]]
puts $handle [format "%-24s %d" drc_violations [drt::detailed_route_num_drvs]]
puts $handle [format "%-24s %d" antenna_violations [antenna_nets $out_dir/eco_clock_antenna.rpt]]
close $handle
