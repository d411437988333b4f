# ============================================================================
# cts.tcl                Clock trees, macro clock balance, timing repair
# ============================================================================
source flow/common.tcl
source flow/clock_tree.tcl

set stage_threads 8
set_thread_count $stage_threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAM has only its typical view, so the same copy serves both corners.
# The corners are defined before the database is read, because the repair
# commands fail on corners added later.
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

define_corners slow fast
foreach view [list $tech_lef $cell_lef $sram_lef] { read_lef $view }
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $out_dir/place.odb
read_sdc $sdc_func
bar_cells
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, whose latency differs
# from the registers' by more than the half-cycle read path can spare. The
# clk0 pins are left out here and hung on the leaf nets of their read data
# registers once the tree stands.
set macro_clock_pin clk0
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set macro_roots $inst [$net getName]
  $iterm disconnect
}
puts "cts: [dict size $macro_roots] macro clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Non-default rules on the tree nets have stopped later repair and routing
# (ODB-0445, GRT-0183), so the tree keeps the default rule.
set clock_buffers {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# Long trunk segments reached 0.52 ns at the slow corner, above the 0.5 ns
# limit, so trunk buffers stand at most 150 um apart.
set clock_buffer_distance 150

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clk_routing_layer-$max_routing_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $clock_buffer_distance -sink_clustering_enable \
  -balance_levels -apply_ndr none -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins onto the leaf nets
# ----------------------------------------------------------------------------
# True where the net reaches the root through buffers and inverters alone,
# with no clock gate on the way
proc ungated {net root} {
  while {[$net getName] ne $root} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} { return 0 }
    if {![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

proc pin_distance {net iterm} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} { return 1e12 }
  set box [$driver getBBox]
  set pin [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + \
                abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
}

# The read data registers are the first registers after dout0, whatever
# logic the wrapper puts in between. Their clock pins come back as STA pins.
proc read_register_clocks {inst} {
  set clocks {}
  foreach pin [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} { lappend clocks $cell_pin }
    }
  }
  return [lsort -unique $clocks]
}

# The read data registers of a bank can stand 800 um from its clk0 pin,
# and their leaf net then broke the clock slew limit with the wire to the
# pin. The balanced tree gives every ungated leaf of a root nearly the same
# latency, so clk0 goes on the ungated leaf whose driver is nearest.
set leaves_by_root {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  dict for {inst root} $macro_roots {
    if {[ungated $net $root]} { dict lappend leaves_by_root $root $net }
  }
}

set macro_leaves {}
foreach inst [dict keys $macro_roots] {
  set root [dict get $macro_roots $inst]
  set iterm [$inst findITerm $macro_clock_pin]
  set best NULL
  set best_distance 0
  if {[dict exists $leaves_by_root $root]} {
    foreach leaf [lsort -unique [dict get $leaves_by_root $root]] {
      set distance [pin_distance $leaf $iterm]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    puts "cts: no ungated leaf net of $root, clk0 of [$inst getName] goes back on the root"
    set best [$block findNet $root]
  }
  $iterm connect $best
  dict set macro_leaves $inst [$best getName]
  puts [format "cts: %-24s clk0 on %-28s %.0f um from its driver" [$inst getName] \
    [$best getName] [um $best_distance]]
}

# The tree builder puts each root buffer at the centre of its sinks, up to
# 700 um from the clock pin, and the port's driver alone cannot hold that
# wire to the slew limit. A buffer at each clock pin drives it instead.
# repair_clock_nets would do this, but it was seen to stop on an internal
# assertion.
set port_buffer_cell sky130_fd_sc_hd__clkbuf_16
foreach clock_port {clk pclk} {
  set pin [[$block findBTerm $clock_port] getBBox]
  set x [um [expr {max([$pin xMin], [[$block getCoreArea] xMin])}]]
  set y [um [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]]
  insert_buffer -net $clock_port -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_port
}

# ----------------------------------------------------------------------------
# Buffers at the SRAM inputs
# ----------------------------------------------------------------------------
# The run-time LEF gives each SRAM input 0.06 um2 of gate, so a long wire
# into the pin breaks the antenna rule. Antenna repair then hung up to 55
# diodes on such a net, and their load broke the slew limit. A buffer beside
# each pin keeps that wire short. Port 1 is tied off and left alone.
set sram_input_buffer sky130_fd_sc_hd__buf_2
set sram_buffers 0
foreach inst [dict keys $macro_roots] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq $macro_clock_pin} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] eq $tie_cell} continue
    set box [$iterm getBBox]
    insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $sram_input_buffer -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name sram_input
    incr sram_buffers
  }
}
puts "cts: $sram_buffers SRAM inputs buffered at the pin"

# A dout0 pin drives at most 27.6 fF, and read-data registers placed 250 um
# away loaded four of them to 73 fF. A buffer beside each pin drives the
# wire instead.
set sram_output_buffer sky130_fd_sc_hd__buf_4
set sram_outputs 0
foreach inst [dict keys $macro_roots] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {![string match dout0* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name sram_output
    incr sram_outputs
  }
}
puts "cts: $sram_outputs SRAM outputs buffered at the pin"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, so the SDC is read
# again now that the latencies exist.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

proc corner_summary {label} {
  set line $label
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set wns [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    append line [format "  %s %s %.3f/%.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
  }
  puts $line
  return $line
}

# ----------------------------------------------------------------------------
# Clock tree repair on the estimates
# ----------------------------------------------------------------------------
# The tree builder characterises its buffers up to the kit's own transition
# limit of 1.5 ns, not the 0.5 ns of the specification. On R13 it left
# clkbuf_4 at level 2 of the gated nco_clk tree and level 3 of rate_clk
# (0.93 ns at ss on these estimates), a level-3 net of clk_regs with 21 leaf
# buffers on 938 um of wire (0.54 ns at ss after routing), one register of
# nco_clk on a level-2 net (216 ps at tt against the 150 ps clock slew limit)
# and registers up to 440 um from their leaf buffer, which took a leaf net
# to 170 ps at tt. Three steps mend this before timing repair: registers far
# from their leaf buffer, or on a trunk net, move to the nearest leaf net of
# their own branch; weak buffers on slow nets take the strongest clock
# buffer; and a net that the strongest buffer still drives too slowly is
# split between its driver and a copy of it on the same input net, so that
# both halves keep the level and latency of their siblings.
set clock_upsize_slew 0.35
set clock_split_slew  0.40
set clock_far_sink    100.0

# The net at the head of a branch: the first net up the tree whose driver is
# not a clock buffer (a clock gate, a port buffer or a port)
proc branch_root {net} {
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# A register moves to the nearest leaf among its closest relatives: the
# leaves below its own net (for a register on a trunk net), then its
# sibling leaves, then those of the next net up, and so on to the branch's
# root. In R20 every leaf of the branch was a candidate, and the latest port
# register at ss (u_status_cdc.src_hold[12], 4.41 ns against a mean of 3.69)
# was one that had moved to a leaf of another level-3 net.
proc rehome_clock_sinks {} {
  global clock_far_sink
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*leaf* [$net getName]]} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    lappend leaves [list $net [box_centre [$driver getBBox]] [clock_ancestry $net]]
  }
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} continue
    set leaf [string match *leaf* [$net getName]]
    set here [box_centre [$driver getBBox]]
    set ancestry [clock_ancestry $net]
    foreach iterm [register_clock_pins $net] {
      set pin [box_centre [$iterm getBBox]]
      set distance [manhattan $here $pin]
      if {$leaf && $distance <= $clock_far_sink} continue
      set best ""
      foreach level $ancestry {
        set best ""
        set best_distance 0
        foreach candidate $leaves {
          lassign $candidate candidate_net place chain
          if {$candidate_net eq $net || $level ni $chain} continue
          set candidate_distance [manhattan $place $pin]
          if {$best eq "" || $candidate_distance < $best_distance} {
            set best $candidate_net
            set best_distance $candidate_distance
          }
        }
        if {$best eq ""} continue
        if {!$leaf || $best_distance <= 0.6 * $distance} break
        set best ""
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      lappend moved [format "%s (%s %.0f um -> %s %.0f um)" [[$iterm getInst] getName] \
        [$net getName] $distance [$best getName] $best_distance]
    }
  }
  return $moved
}

proc worst_sink_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc slow_clock_nets {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} continue
    set slew [worst_sink_slew $net]
    if {$slew > $limit} { lappend slow [list $net $slew] }
  }
  return $slow
}

proc upsize_slow_clock_buffers {} {
  global clock_upsize_slew clock_root_buffer
  set resized {}
  foreach entry [slow_clock_nets $clock_upsize_slew] {
    lassign $entry net slew
    set driver [clock_driver $net]
    if {[[$driver getMaster] getName] eq $clock_root_buffer} continue
    lappend resized [format "%s (%s, %.3f ns)" [$driver getName] [[$driver getMaster] getName] $slew]
    replace_cell [get_cells [$driver getName]] $clock_root_buffer
  }
  return $resized
}

# The loads farther from the driver than the median go to a copy of the
# driver beside it, on the driver's own input net.
proc split_slow_clock_nets {} {
  global clock_split_slew clock_root_buffer
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $clock_root_buffer]
  set split {}
  set index 0
  foreach entry [slow_clock_nets $clock_split_slew] {
    lassign $entry net slew
    set driver [clock_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 4} continue
    set here [box_centre [$driver getBBox]]
    set ranked {}
    foreach iterm $loads {
      lappend ranked [list [manhattan $here [box_centre [$iterm getBBox]]] $iterm]
    }
    set far [lrange [lsort -real -index 0 -decreasing $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set count [llength $far]
    while {[$block findInst clkbuf_split_$index] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block $strong clkbuf_split_$index]
    set copy_net [odb::dbNet_create $block clknet_split_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    # The copy stands beside its original. Placed at the centre of its loads
    # (R20), it hung a long wire on the net above, which then reached 0.69
    # ns at ss and made the split branches the latest of the tree (port
    # skew of clk 0.716 ns at ss).
    set origin [$driver getBBox]
    $copy setLocation [$origin xMin] [$origin yMin]
    $copy setPlacementStatus PLACED
    lappend split [format "%s (%.3f ns, %d of %d loads to %s)" [$net getName] $slew $count \
      [llength $loads] [$copy getName]]
    incr index
  }
  return $split
}

# After the tree builder, this session's timer kept the slews that it had
# found before a buffer was resized: clknet_3_0_0_rate_clk still read
# 0.623 ns once its driver was clkbuf_16, where a session that read the
# saved tree gave 0.228 ns at a sink of that net. The constraints are read
# again after each step, which times the whole tree anew; with that, 12
# upsized buffers and 9 split nets left no clock net over 0.40 ns on R13's
# placement, against 31 without.
proc retime_clocks {} {
  global sdc_func
  read_sdc $sdc_func
  estimate_parasitics -placement
}

set moved [rehome_clock_sinks]
puts "cts: [llength $moved] register clock pins move to a nearer leaf net of their branch"
foreach line $moved { puts "cts:   $line" }
retime_clocks
set resized [upsize_slow_clock_buffers]
puts "cts: [llength $resized] clock buffers take $clock_root_buffer: [join $resized {, }]"
retime_clocks
set split [split_slow_clock_nets]
puts "cts: [llength $split] clock nets split: [join $split {, }]"
global_connect
retime_clocks
set clock_repair [list [llength $moved] [llength $resized] [llength $split] \
  [llength [slow_clock_nets $clock_split_slew]]]
puts "cts: clock nets over $clock_split_slew ns at ss after the repair: [lindex $clock_repair 3]"

# ----------------------------------------------------------------------------
# Gated branches against the ungated registers
# ----------------------------------------------------------------------------
# The tree builder balances a clock gate's branch against the ungated
# registers of its clock only coarsely. In R20 the mean clock arrival at ss
# of the ungated registers, which hold nearly all port registers, was
# 4.28 ns, and that of the four gated branches 3.42 (nco), 3.55 (rate),
# 3.80 (lanes) and 3.89 ns (fft); the mean of all registers, from which the
# port budgets count, fell 0.4 ns below the port registers, and 78 of them
# stood more than 0.5 ns from it (the specification's port skew limit). On
# R20's tree after this stage the estimates gave the same order, 0.14 to
# 0.63 ns early. Here each gate's clock input gets a chain of clock buffers
# until its registers' mean arrival at the slow corner is within half a
# stage of the mean of the ungated registers of its clock.
proc balance_gated_branches {} {
  global clock_balance_stages
  set report {}
  set stage_delay 0.25
  set inserted 0
  foreach gate [clock_gates] {
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} continue
    set parent [lindex [clock_ancestry $clock_net] end]
    set stages 0
    while 1 {
      set means [branch_means]
      if {![dict exists $means $parent] || ![dict exists $means [$gated_net getName]]} break
      set target [lindex [dict get $means $parent] 0]
      set mean [lindex [dict get $means [$gated_net getName]] 0]
      set deficit [expr {$target - $mean}]
      if {$stages == 0} { set first_mean $mean }
      if {$deficit < 0.5 * $stage_delay || $stages >= $clock_balance_stages} break
      set add [expr {max(1, min($clock_balance_stages - $stages, int(round($deficit / $stage_delay))))}]
      add_balance_stages $gate $add
      incr inserted $add
      incr stages $add
      retime_clocks
      set after [lindex [dict get [branch_means] [$gated_net getName]] 0]
      set stage_delay [expr {max(0.05, ($after - $mean) / $add)}]
    }
    if {![info exists target]} continue
    lappend report [format "%s: %s %.3f -> %.3f ns against %s %.3f ns, %d stages" [$gate getName] \
      [$gated_net getName] $first_mean $mean $parent $target $stages]
    unset target
  }
  return [list $inserted $report]
}

lassign [balance_gated_branches] clock_balance_cells clock_balance_report
puts "cts: $clock_balance_cells clock buffers balance the gated branches"
foreach line $clock_balance_report { puts "cts:   $line" }
lappend clock_repair $clock_balance_cells

set before_repair [corner_summary "cts: before repair"]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
set hold_margin 0.1
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose

# Case analysis holds scan_en and test_mode, which hides the shift paths
# from hold repair. The first hold pass runs without it, so that shift
# paths get their buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
corner_summary "cts: after the first pass"

# The second pass sees the functional mode exactly.
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set after_repair [corner_summary "cts: after repair"]

report_cts -out_file $out_dir/cts_tree.rpt
report_clock_skew -digits 3 > $out_dir/cts_skew.rpt
report_clock_latency -digits 3 >> $out_dir/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/cts_electrical.rpt

# Clock arrival at each clk0 against the mean arrival at its read data
# registers, worst corner
set handle [open $out_dir/cts_macro_clocks.rpt w]
puts $handle [format "%-24s %-28s %10s %10s %10s" macro leaf_net clk0_ns registers_ns skew_ns]
foreach inst [dict keys $macro_leaves] {
  set macro_arrival [get_property [get_pins [$inst getName]/$macro_clock_pin] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [read_register_clocks $inst] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$count ? $sum / $count : 0.0}]
  puts $handle [format "%-24s %-28s %10.3f %10.3f %10.3f" [$inst getName] \
    [dict get $macro_leaves $inst] $macro_arrival $mean [expr {$mean - $macro_arrival}]]
}
close $handle

set handle [open $out_dir/cts_metrics.txt w]
puts $handle $before_repair
puts $handle $after_repair
set buffers 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__clkbuf_* $master]} { incr buffers }
  if {[regexp {__dly(gate|metal)} $master]} { incr hold_cells }
}
puts $handle [format "%-24s %d" clock_buffers $buffers]
foreach {name value} [list clock_sinks_moved [lindex $clock_repair 0] clock_buffers_upsized \
    [lindex $clock_repair 1] clock_nets_split [lindex $clock_repair 2] clock_nets_slow [lindex $clock_repair 3] \
    clock_balance_buffers [lindex $clock_repair 4]] {
  puts $handle [format "%-24s %d" $name $value]
}
puts $handle [format "%-24s %d" delay_cells $hold_cells]
close $handle
