# ============================================================================
# eco.tcl                Timing and slew ECO rounds on the routed block
# ============================================================================
source flow/common.tcl
source flow/clock_tree.tcl

set stage_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
set_thread_count $stage_threads

set eco_from    [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
# Rounds stop once setup, hold and electrical are clean; a fourth round
# costs about 20 minutes where three leave a few pins (R28 left 18 at ss).
set eco_rounds  [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set hold_margin 0.1
set fast_lib    $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach view [list $tech_lef $cell_lef $sram_lef] { read_lef $view }
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $out_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc $sdc_func
bar_cells
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# The routing stage's adjustments, so that rerouted nets see the same
# capacity
set route_layer_adjustments {met1 0.6 met2 0.2 met3 0.15 met4 0.1}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction runs in a session of its own: it drops the router's patches
# from the database that it works on, and this database is written back.
# The rules hold no via resistance, so the cuts take the kit's nominal
# values in ohms.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

proc extract_corners {odb} {
  global out_dir cut_resistance rcx_rules stage_threads
  set script $out_dir/eco_extract.tcl
  set handle [open $script w]
  puts $handle [list read_db $odb]
  dict for {layer ohms} $cut_resistance {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $handle "define_process_corner -ext_model_index 0 X"
  foreach {corner rules} {slow max fast min} {
    puts $handle [list extract_parasitics -ext_model_file $rcx_rules.$rules.calibre]
    puts $handle [list write_spef $out_dir/eco_$corner.spef]
  }
  close $handle
  exec openroad -exit -no_splash -threads $stage_threads $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco_$corner.spef
  }
}

proc violations {} {
  global out_dir
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  report_check_types -max_slew -max_capacitance -violators > $out_dir/eco_electrical.rpt
  set handle [open $out_dir/eco_electrical.rpt]
  set electrical [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return [list \
    setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    hold_wns  [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    hold_tns  [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    electrical $electrical]
}

# ----------------------------------------------------------------------------
# Change tracking
# ----------------------------------------------------------------------------
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets \
      [$inst getOrient]]
  }
  return $states
}

# Cells that are new or resized since the snapshot
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets with a pin that was added, removed, resized or moved. Ripping up the
# nets of every neighbour as well took 6,672 nets out of the full block in
# one round, and incremental global routing then stopped on congestion
# (GRT-0232).
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [cell_states]
  set changed {}
  dict for {name state} $before {
    if {![dict exists $after $name] || [lrange [dict get $after $name] 0 1] ne [lrange $state 0 1]} {
      dict set changed $name [lindex $state 2]
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
      dict set changed $name [lindex $state 2]
    }
  }

  set nets {}
  dict for {name names} $changed {
    foreach net $names { dict set nets $net 1 }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend found $net }
  }
  return $found
}

# Nets with a wire piece that stops on a gcell edge over one of their own
# pins. The router cuts wires at its tile edges, and a piece that starts on a
# pin whose access points all lie in the next tile stops the next run with
# DRT-1231, so these nets are routed again.
proc tile_edge_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set edges_x {}
  foreach x [$grid getGridX] { dict set edges_x $x 1 }
  set edges_y {}
  foreach y [$grid getGridY] { dict set edges_y $y 1 }

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 > $y1 - $y0} {
          set y [expr {($y0 + $y1) / 2}]
          if {[dict exists $edges_x $x0]} { lappend ends $x0 $y }
          if {[dict exists $edges_x $x1]} { lappend ends $x1 $y }
        } else {
          set x [expr {($x0 + $x1) / 2}]
          if {[dict exists $edges_y $y0]} { lappend ends $x $y0 }
          if {[dict exists $edges_y $y1]} { lappend ends $x $y1 }
        }
      }
    }
    if {![llength $ends]} continue

    set hit 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach {x y} $ends {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set hit 1
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

# Clock buffers whose net leaves a sink slew over 0.25 ns at the slow corner
# take the strongest clock buffer. That is about the clock slew limit of 150
# ps at the typical corner, and repair_design leaves clock nets alone. On
# R13 the level-2 buffers of the gated nco_clk tree and the level-3 buffers
# of rate_clk were clkbuf_4 driving 0.2 pF of routed wire, up to 1.02 ns at
# ss, and 16 register clock pins of nco_clk broke the limit at tt (605 ps).
set clock_slew_limit 0.25
set clock_strong_buffer sky130_fd_sc_hd__clkbuf_16
proc upsize_clock_drivers {} {
  global clock_slew_limit clock_strong_buffer
  set strong [[ord::get_db] findMaster $clock_strong_buffer]
  set resized {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit} continue
    set master [[$driver getMaster] getName]
    if {![regexp {__clkbuf_(4|8)$} $master]} continue
    $driver swapMaster $strong
    lappend resized [format "%s (%s, %.3f ns)" [$driver getName] $master $worst]
  }
  return $resized
}

# The tree stage balances each clock gate's branch against the ungated
# registers of its clock on placement estimates, but routing lengthened the
# ungated trunk more than the gated ones: in R20 the ungated registers' mean
# arrival at ss rose by 0.45 ns from the estimates to the extracted
# parasitics, the gated branches' by 0.10 to 0.25 ns. Each round therefore
# measures the branches again on the extracted parasitics and adds or takes
# out stages of the balance chain ahead of each gate, at the 0.17 ns a
# clkbuf_2 stage gave at ss in the tree stage (R27).
set clock_balance_stage_delay 0.17
proc rebalance_gated_branches {} {
  global clock_balance_stage_delay clock_balance_stages
  set means [branch_means]
  set report {}
  foreach gate [clock_gates] {
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} continue
    set parent [lindex [clock_ancestry $clock_net] end]
    if {![dict exists $means $parent] || ![dict exists $means [$gated_net getName]]} continue
    set target [lindex [dict get $means $parent] 0]
    set mean [lindex [dict get $means [$gated_net getName]] 0]
    set stages [llength [balance_chain $gate]]
    # Within three quarters of a stage the chain stays: at half a stage,
    # nco_clk lost a stage in R28's third round (+0.093 ns) and would have
    # got it back in the next (-0.171 ns, R29).
    set deficit [expr {($target - $mean) / $clock_balance_stage_delay}]
    set change [expr {abs($deficit) < 0.75 ? 0 : int(round($deficit))}]
    if {$change > 0} {
      set change [expr {min($change, $clock_balance_stages - $stages)}]
      if {$change > 0} { add_balance_stages $gate $change }
    } elseif {$change < 0} {
      set removed 0
      while {$removed < -$change && [remove_balance_stage $gate]} { incr removed }
      set change [expr {-$removed}]
    }
    lappend report [format "%s %.3f ns against %s %.3f ns: %d stages %+d" [$gated_net getName] \
      $mean $parent $target $stages $change]
  }
  return $report
}

proc rip_up {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}


# ----------------------------------------------------------------------------
# Nets that both repair passes leave
# ----------------------------------------------------------------------------
# Nets over the slew or capacitance limit on the extracted parasitics, by
# the report that the round's check has just written: name, and a signature
# of driver and loads by which a later change to the net is seen.
proc net_signature {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  return "$driver $loads"
}

# Routed wire length of a net in um, from its wire's shapes
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set total 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      incr total [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
  }
  return [um $total]
}

# A net detours where its route is over twice its half perimeter and 200 um
# longer. In R28 the routing stage left cmd_config[21] (four loads, 109 um
# half perimeter) with 2,774 um of wire up the west edge of the die, 1.81 ns
# of slew at ss, and the repair passes only resized its driver.
proc detoured {net} {
  set box [$net getTermBBox]
  set span [um [expr {[$box dx] + [$box dy]}]]
  set length [routed_length $net]
  return [expr {$length > 2.0 * $span + 200.0}]
}

proc extracted_violators {} {
  global out_dir
  set block [ord::get_db_block]
  set handle [open $out_dir/eco_electrical.rpt]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    set sta_net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {$sta_net eq ""} continue
    # The timer's names are unescaped, the database's keep the escapes of
    # bus bits: findNet missed every net such as cmd_config\[21\], which in
    # R28 kept 1.81 ns of slew through all three rounds.
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list [net_signature $net] [detoured $net]]
  }
  return $found
}

# A NOR of three or four inputs rises through its stack of p-channel
# transistors, whatever its size: in R29 a nor4_4 (_076008_) rose in 0.24 ns
# at ss with no load and gave 0.65 ns on 23 fF behind a slow input, and its
# row had no free site within 50 um, so the buf_8 that each round put beside
# it was legalized 60 um away and the same two pins stayed over the limit.
# Where setup has room, such a driver becomes the OR cell of the same size
# on the same inputs, whose output stage is a single inverter, followed by
# an inverter in the sites that the narrower OR leaves free (nor4_4 7.82 um,
# or4_4 4.14 um, inv_4 2.30 um), so that nothing is legalized away.
set split_slack_min 1.5
proc split_nor_driver {inst} {
  global split_slack_min
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__nor([34])_([0-9]+)$} [$master getName] -> inputs size]} { return "" }
  set name [$inst getName]
  set slack [get_property [get_pins $name/Y] slack_max]
  if {$slack eq "" || $slack < $split_slack_min} { return "" }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set or_master [$db findMaster sky130_fd_sc_hd__or${inputs}_$size]
  if {$or_master eq "NULL"} { return "" }
  set freed [expr {[$master getWidth] - [$or_master getWidth]}]
  set inv_master ""
  foreach inv_size {4 2 1} {
    set inv_master [$db findMaster sky130_fd_sc_hd__inv_$inv_size]
    if {[$inv_master getWidth] <= $freed} break
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$inst getOrient]
  set pins [lrange {A B C D} 0 [expr {$inputs - 1}]]
  set nets {}
  foreach pin $pins { lappend nets [[$inst findITerm $pin] getNet] }
  set out [[$inst findITerm Y] getNet]

  odb::dbInst_destroy $inst
  set or_inst [odb::dbInst_create $block $or_master $name]
  $or_inst setOrient $orient
  $or_inst setLocation $x $y
  $or_inst setPlacementStatus PLACED
  foreach pin $pins net $nets {
    if {$net ne "NULL"} { [$or_inst findITerm $pin] connect $net }
  }
  set middle [odb::dbNet_create $block ${name}_or]
  [$or_inst findITerm X] connect $middle
  set inv_inst [odb::dbInst_create $block $inv_master eco_split_$name]
  $inv_inst setOrient $orient
  $inv_inst setLocation [expr {$x + [$or_master getWidth]}] $y
  $inv_inst setPlacementStatus PLACED
  [$inv_inst findITerm A] connect $middle
  [$inv_inst findITerm Y] connect $out
  return [format "%s to %s and %s, slack %.2f ns" [$master getName] \
    [$or_master getName] [$inv_master getName] $slack]
}

# On R13's database two rounds left such nets: strong cells at their largest
# size whose routes detour (a21oi_4, 303 um for a span of 116), and a
# scan-enable tree whose buf_16 drives 50 loads, one of them 450 um from the
# rest (R19, R21). A net that neither pass changed gets a buf_8 beside its
# driver where it has six loads or fewer, else a buf_16 at the centre of its
# farther half of loads, which it then drives (a buf_8 there left 26 pins at
# 0.55 ns on the scan-enable tree). A detoured net gets the same buffer even
# where a pass resized its driver: its new net is routed again.
set stubborn_buffer sky130_fd_sc_hd__buf_8
set stubborn_wide_buffer sky130_fd_sc_hd__buf_16
proc buffer_stubborn_nets {violators} {
  global stubborn_buffer stubborn_wide_buffer
  set block [ord::get_db_block]
  set done {}
  dict for {name signature} $violators {
    set net [$block findNet $name]
    lassign $signature signature detour
    if {$net eq "NULL" || ([net_signature $net] ne $signature && !$detour)} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set split [split_nor_driver [$driver getInst]]
    if {$split ne ""} {
      lappend done "$name ($split)"
      continue
    }
    set here [[$driver getInst] getBBox]
    set hx [expr {([$here xMin] + [$here xMax]) / 2}]
    set hy [expr {([$here yMin] + [$here yMax]) / 2}]
    if {[llength $loads] <= 6} {
      set moved $loads
      set x $hx
      set y $hy
    } else {
      set ranked {}
      foreach iterm $loads {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ranked [list [expr {abs($px - $hx) + abs($py - $hy)}] $iterm $px $py]
      }
      set ranked [lsort -integer -index 0 -decreasing $ranked]
      set moved {}
      set sum_x 0
      set sum_y 0
      foreach entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {
        lassign $entry distance iterm px py
        lappend moved $iterm
        incr sum_x $px
        incr sum_y $py
      }
      set x [expr {$sum_x / [llength $moved]}]
      set y [expr {$sum_y / [llength $moved]}]
    }
    set pins {}
    foreach iterm $moved { lappend pins [get_pins [$iterm getName]] }
    set cell [expr {[llength $moved] > 6 ? $stubborn_wide_buffer : $stubborn_buffer}]
    insert_buffer -load_pins $pins -buffer_cell $cell \
      -location [list [um $x] [um $y]] -buffer_name eco_drive
    lappend done [format "%s (%d of %d loads)" $name [llength $moved] [llength $loads]]
  }
  return $done
}

# Repeaters that this round built as buf_1, buf_2 or their clock twins take
# buf_4, and buf_8 on a net over 400 um. The second repair pass only resized
# the ones that the first had strung 600 um apart to clkbuf_2, which still
# gave 0.69 to 0.76 ns once routed (R19, R21); taking only those on nets
# over 200 um left clkbuf_2 repeaters whose nets gained antenna diodes after
# routing, up to 0.91 ns (R22 trial on R21's database). Clock nets keep
# their cells: in R28 the lane gate's new balance stage (clkbuf_2) became a
# buf_4, which ended the chain that the next round measures.
proc strengthen_new_repeaters {before} {
  set resized {}
  foreach inst [changed_cells $before] {
    if {[dict exists $before [$inst getName]]} continue
    if {![regexp {__(clk)?buf_(1|2)$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    set span [um [expr {[$box dx] + [$box dy]}]]
    set cell [expr {$span > 400 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
    replace_cell [get_cells [$inst getName]] $cell
    lappend resized [format "%s (%.0f um)" [$inst getName] $span]
  }
  return $resized
}

# Resizes that found no room near their cell. Where the rows are full (the
# street above the west gap had no free run of six sites within 80 um of the
# nor4 above), legalisation carries a cell that grew to the nearest gap: in
# the R30 trial the first repair pass took cmd_config[18] from sdfrtp_2 to
# sdfrtp_4 for a net within the margin, the flop went 57 um, and its D pin
# came to 0.80 ns at ss. Such a cell gets its old size, place and
# orientation back (legalisation gives a cell the orientation of its new
# row: R32 put 40 cells back without theirs, and sign-off then found their
# wells and supply rails flipped); the cells that legalisation had put there
# move again. A resize of the driver of a net over the limit stays, wherever
# it went: in R32, taking those back too left 37 to 43 pins over in every
# round, since the next round's repair made the same resize again.
set resize_move_max 10.0
proc revert_far_resizes {before movable violators} {
  global resize_move_max
  set reverted {}
  foreach inst $movable {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location nets orient
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    if {[um [expr {abs($x - $x0) + abs($y - $y0)}]] <= $resize_move_max} continue
    set drives_violator 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $violators [$net getName]]} {
        set drives_violator 1
      }
    }
    if {$drives_violator} continue
    replace_cell [get_cells $name] $master
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    lappend reverted $inst
  }
  return $reverted
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set route_args [list -output_drc $out_dir/eco_drc.rpt -verbose 1]

set log {}
set round 0
set source $out_dir/$eco_from.odb
while 1 {
  extract_corners $source
  set found [violations]
  lappend log [format "round %d  setup %.3f/%.3f  hold %.3f/%.3f  electrical %d" $round \
    [dict get $found setup_wns] [dict get $found setup_tns] \
    [dict get $found hold_wns] [dict get $found hold_tns] [dict get $found electrical]]
  puts "eco: [lindex $log end]"
  set clean [expr {[dict get $found setup_wns] >= 0 && [dict get $found hold_wns] >= 0 \
    && [dict get $found electrical] == 0}]
  if {$clean || $round == $eco_rounds} break
  incr round

  # Repair
  set before [cell_states]
  remove_fillers
  global_route -start_incremental -congestion_iterations 200

  set balance [rebalance_gated_branches]
  puts "eco: round $round clock gate branches: [join $balance {; }]"
  set resized [upsize_clock_drivers]
  puts "eco: round $round upsizes [llength $resized] clock buffers: [join $resized {, }]"

  # Slew and capacitance repair runs twice. First on the extracted
  # parasitics that were just read, with the estimator left without a source
  # (EST-0027), so that each net is judged by its routed RC: on Steiner
  # estimates alone (R14, R15) the repair saw neither the routes that detour
  # round a full gap nor the 1,000 um scan-enable tree, and left 131 pins over
  # the limit at ss. The nets that this pass builds have no parasitics, and on
  # R13's database it strung clkbuf_1 repeaters 600 um apart (1.65 ns at ss,
  # setup -1.232 ns). So a second pass on Steiner estimates follows, which
  # sizes and spaces those repeaters, and setup and hold repair run on the
  # same estimates.
  # Neither pass has a wire-length limit of its own (the tool's default,
  # about 3,000 um, applies): with the 400 um limit the first pass found 145
  # to 151 long wires in every round of R20 and inserted 147 to 179 buffers
  # each time, and the one setup miss at sign-off ran through eight of them.
  # With the limit on the second pass only, that pass found 147 long wires
  # and inserted 148 buffers (R26). The routing stage has split the long
  # wires already, and what stays over 400 um runs where no repeater can
  # stand; slew is what both passes judge.
  set violators [extracted_violators]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  # repair_timing would leave the estimator on the routed source, and
  # repair_design then builds its trees from the global routes read back from
  # the guides, which stopped it on net _20104_ (RSZ-0074). It takes Steiner
  # trees instead.
  est::set_parasitics_src placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set strengthened [strengthen_new_repeaters $before]
  puts "eco: round $round strengthens [llength $strengthened] new repeaters: [join $strengthened {, }]"
  set buffered [buffer_stubborn_nets $violators]
  puts "eco: round $round buffers or splits [llength $buffered] of [dict size $violators] nets over\
    the limit that neither pass changed: [join $buffered {, }]"
  repair_timing -setup -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Only new and resized cells move in legalisation.
  set movable [changed_cells $before]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  set reverted [revert_far_resizes $before $movable $violators]
  if {[llength $reverted]} {
    foreach inst $reverted { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $reverted { $inst setPlacementStatus PLACED }
  }
  puts "eco: round $round takes back [llength $reverted] resizes that legalisation moved\
    over $resize_move_max um: [join [lmap inst $reverted {$inst getName}] {, }]"
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Antenna diodes of the routing stage may abut a tie cell, which is
  # harmless, so the check runs without the padding.
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose

  # The global router rips up the nets whose pins changed itself, and takes
  # their wires out of its usage as it does. Wires destroyed ahead of it
  # stayed in that usage: in R14 the 1,639 ripped nets still filled the
  # south-row gaps, and the new nets through them were routed round the
  # macro row, three to five times their span. So the router goes first, and
  # only what it left is ripped up after: nets whose pins changed but that
  # kept a wire, and nets cut at a pin.
  global_route -end_incremental -congestion_iterations 200
  set touched [touched_nets $before]
  set kept {}
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { lappend kept $net }
  }
  set cut [tile_edge_nets]
  rip_up [concat $kept $cut]
  puts "eco: round $round reroutes [llength $touched] nets whose pins changed\
    ([llength $kept] ripped up here) and [llength $cut] cut at a pin"
  detailed_route {*}$route_args

  set antenna_round 0
  while {[antenna_nets $out_dir/eco_antenna.rpt] > 0 && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $diode_cell -ratio_margin 30
    rip_up [tile_edge_nets]
    detailed_route {*}$route_args
  }

  filler_placement $fill_cells
  global_connect
  save_stage eco
  set source $out_dir/eco.odb
}

if {$round == 0} { save_stage eco }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set handle [open $out_dir/eco_metrics.txt w]
puts $handle [join $log "\n"]
if {$round} {
  puts $handle [format "%-24s %d" drc_violations [drt::detailed_route_num_drvs]]
}
puts $handle [format "%-24s %d" antenna_violations [antenna_nets $out_dir/eco_antenna.rpt]]
close $handle
