# ============================================================================
# route.tcl              Global and detailed routing, antennas, fill
# ============================================================================
source flow/common.tcl

# Fourteen of the machine's 15 cores: detailed routing is most of the stage
set stage_threads 14
set_thread_count $stage_threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

define_corners slow fast
foreach view [list $tech_lef $cell_lef $sram_lef] { read_lef $view }
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
bar_cells
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Hold is read at both corners: the tree's latency grows with the corner,
# so a hold miss between branches of unequal latency shows at the slow one.
proc timing_summary {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "setup_slow %.3f/%.3f  hold_slow %.3f/%.3f  hold_fast %.3f/%.3f" \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow min] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# With the placement stage's adjustments (0.45, 0.35, 0.1, 0.1) the detailed
# router's first passes left over 9,000 violations, mostly met1 shorts, so
# met1 keeps a larger reserve. With 0.45 on met2 and 0.15 on met4 global
# routing needed 26 extra passes to clear its overflow, and nets through the
# south-row gaps, where only the vertical layers pass, took detours of up to
# seven times their span, so the vertical layers keep less. At 0.35 on met2
# the west gap took 71 nets and 7 went round the die's west margin (R8's
# tree database); at 0.2 it took 80 and none went round. Its pin group alone
# has 84 pins.
set route_layer_adjustments {met1 0.6 met2 0.2 met3 0.15 met4 0.1}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer

# The router's passes to clear overflow. Its default of 50 is set again by
# every global_route call that names none, the incremental ones included.
# The first route of the closing netlist needed 34; the full route after
# repair ran all 50 and ended 47 tracks over in the east channel. The full
# routes and the reroute that closes repair get a larger budget, which the
# router ends early once it is clear. (On R12's repaired netlist a budget of
# 200 did not clear the channel: the router stopped after 100 passes with
# 53 tracks over; the floorplan now keeps logic out of the channel.)
set congestion_iterations 200
set congestion_report $out_dir/route_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report -verbose} message]} {
  set regions 0
  if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set regions [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "route: global routing overflows in $regions regions ($message)"
  puts "route: detailed routing is not started; see $congestion_report"
  write_db $out_dir/route_overflow.odb
  exit 1
}

estimate_parasitics -global_routing
set global_timing [timing_summary]
puts "route: at global routing $global_timing"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $out_dir/route_global_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $out_dir/route_global_hold.rpt

# ----------------------------------------------------------------------------
# Timing repair at global routing
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired on the global routes, whose detours
# through the south-row gaps the placement estimate does not see. On the
# R6 tree database this cut the slew misses at global routing from 487 to
# 24 with 541 buffers, in two minutes. Setup and hold follow.
set setup_margin 0.2
# Sign-off read 42 ps less hold slack than this estimate on the core reset
# synchronizer (0.020 against 0.062 ns), so hold keeps the tree stage's
# margin.
set hold_margin 0.1
# Repair reroutes the nets that it changes after each move; stack samples of
# slow runs stood in the router's maze passes inside those reroutes, and
# repair_design took from 10 to over 40 minutes here (R12, R13) whatever the
# budget of passes (5, 50 or 200). These reroutes keep the default of 50.
# Without -allow_congestion a reroute that leaves one gcell over capacity
# ends the stage (GRT-0232 inside repair_design on R11, after 40 minutes);
# with it the repair goes on, and the overflow is judged once, after
# repair, below.
global_route -start_incremental -allow_congestion
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -verbose

# As in the tree stage, the first hold pass sees the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose

# The repaired database, from which legalisation and routing can be tried
# again without the repair's hour (R40).
write_db $out_dir/route_repaired.odb

# Long-wire buffers go on the global route. In R40 four of them lay at the
# top edge of the core above u_hist_ram1, where the five rows between the
# macro and the edge were full and the nearest free sites lay beyond the
# legaliser's default reach of 500 sites and 100 rows, and legalisation
# stopped (DPL-0036). Only then is it run again with a reach of 1,000 um,
# which the cells that it placed keep.
if {[catch {detailed_placement} message]} {
  puts "route: legalisation after repair failed ($message); again with a reach of 1000 um"
  detailed_placement -max_displacement {1000 1000}
}

# The incremental reroute of the repaired nets runs fewer passes than a full
# global route. On R9 it left three gcells at the top edge of u_eng_ram1 one
# track over (GRT-0232), where the first full route had needed 40 extra
# passes. A reroute that overflows is therefore followed by a full global
# route of the repaired netlist, which fails on any overflow that is left.
# A reroute without overflow may write no report; the full global route
# then decides, and it fails on any overflow.
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion_report
set incremental_overflow -1
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set incremental_overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
if {$incremental_overflow != 0} {
  if {$incremental_overflow < 0} {
    puts "route: the incremental reroute wrote no congestion report, routing again in full"
  } else {
    puts "route: the incremental reroute left $incremental_overflow gcells over capacity, routing again in full"
  }
  if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report -verbose} message]} {
    puts "route: global routing after repair overflows ($message)"
    write_db $out_dir/route_overflow.odb
    exit 1
  }
}

estimate_parasitics -global_routing
set repaired_timing [timing_summary]
puts "route: after repair $repaired_timing"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/route_global_electrical.rpt

# ----------------------------------------------------------------------------
# Antennas at global routing
# ----------------------------------------------------------------------------
# The SRAM inputs carry a gate area in the run-time LEF copy, so nets into
# the macros are judged like any other.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set route_args [list -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log \
  -verbose 1]

detailed_route {*}$route_args

# Checkpoint ahead of the antenna rounds
write_db $out_dir/route_detailed.odb

# ----------------------------------------------------------------------------
# Far tie cells of macro pins
# ----------------------------------------------------------------------------
# A macro input whose tie cell stands over 50 um away joins the nearest tie
# net of the same value on the same macro. In R42 the north strip was full,
# the tie cells of u_hist_ram1's clk1 and addr1[0] stood below the macro, and
# their nets ran round it on met4 (side-area ratios of 11,070 and 21,731
# against 400). The diodes for them found no site in the strip (DPL-0036).
set tie_reach 50.0
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc join_far_ties {} {
  global tie_cell tie_reach
  set block [ord::get_db_block]
  set joined {}
  set ripped {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set near {}
    set far {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $tie_cell} continue
      set value [[$driver getMTerm] getName]
      lassign [pin_centre $iterm] x y
      lassign [pin_centre $driver] tie_x tie_y
      set distance [um [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
      set entry [list $iterm $value $x $y $net $distance]
      if {$distance > $tie_reach} { lappend far $entry } else { lappend near $entry }
    }
    foreach entry $far {
      lassign $entry iterm value x y old_net distance
      set best ""
      set best_distance 0
      foreach candidate $near {
        lassign $candidate other other_value other_x other_y other_net
        if {$other_value ne $value} continue
        set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $gap < $best_distance} {
          set best $other_net
          set best_distance $gap
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      lappend ripped $best
      set pin "[$macro getName]/[[$iterm getMTerm] getName]"
      lappend joined [format "%s (tie %.0f um away) to %s" $pin $distance [$best getName]]

      # A tie cell left without loads goes with its net.
      set loads 0
      set driver ""
      foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
      }
      if {$loads == 0} {
        if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
        if {$driver ne ""} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $old_net
      } else {
        lappend ripped $old_net
      }
    }
  }
  return [list $joined $ripped]
}

global_route -start_incremental -allow_congestion -congestion_iterations $congestion_iterations
lassign [join_far_ties] tie_joins tie_nets
foreach net [lsort -unique $tie_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
puts "route: [llength $tie_joins] macro pins join a nearer tie net: [join $tie_joins {; }]"
if {[llength $tie_joins]} {
  detailed_route {*}$route_args
}

# Every later repair costs a full pass of the router over the changed nets.
set antenna_rounds 3
set round 0
set antenna_first [antenna_nets $out_dir/route_antenna.rpt]
while {[antenna_nets $out_dir/route_antenna.rpt] > 0 && $round < $antenna_rounds} {
  incr round
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}
set drc_count [drt::detailed_route_num_drvs]
set antenna_count [antenna_nets $out_dir/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells placed after routing can break spacing to
# the wires.
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
# Diodes and fill carry no poly, so they may abut a tie cell. Antenna repair
# after detailed routing puts diodes into the tie cells' padding, and the
# padding is lifted here so that the check judges overlaps and rows alone.
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Signal wires inside the keep-out square, which the obstruction should
# have kept clear
lassign [keepout_box] keepout_x0 keepout_y0
set keepout_x0 [dbu $keepout_x0]
set keepout_y0 [dbu $keepout_y0]

set wire_length 0
set keepout_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set inside 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMax] > $keepout_x0 && [$shape yMax] > $keepout_y0} { set inside 1 }
      if {![$shape isVia]} {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set wire_length [expr {$wire_length + max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  if {$inside} { lappend keepout_nets [$net getName] }
}

set diodes 0
set fills 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $diode_cell} { incr diodes }
  if {$master in $fill_cells} { incr fills }
}

set handle [open $out_dir/route_metrics.txt w]
puts $handle [format "%-24s %d" global_overflow 0]
puts $handle [format "%-24s %s" global_timing_ns $global_timing]
puts $handle [format "%-24s %s" repaired_timing_ns $repaired_timing]
puts $handle [format "%-24s %d" incremental_overflow $incremental_overflow]
puts $handle [format "%-24s %d" drc_violations $drc_count]
puts $handle [format "%-24s %d" tie_pins_joined [llength $tie_joins]]
puts $handle [format "%-24s %d" antenna_first_pass $antenna_first]
puts $handle [format "%-24s %d" antenna_rounds $round]
puts $handle [format "%-24s %d" antenna_violations $antenna_count]
puts $handle [format "%-24s %d" antenna_diodes $diodes]
puts $handle [format "%-24s %d" fill_cells $fills]
puts $handle [format "%-24s %.0f" wire_length_um [um $wire_length]]
puts $handle [format "%-24s %d" keepout_signal_nets [llength $keepout_nets]]
close $handle

if {[llength $keepout_nets]} {
  puts "route: signal wires inside the keep-out on [join [lrange $keepout_nets 0 9] {, }]"
}
report_design_area
