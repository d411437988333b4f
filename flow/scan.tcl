# ============================================================================
# scan.tcl               Scan flip-flop swap and chain stitching
# ============================================================================
# The chains are stitched here rather than by the tool's DFT commands, so
# that each chain keeps to one clock and every synchronizer stays in order.

set scan_flop_pattern {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$}
set scan_buffer       sky130_fd_sc_hd__buf_2

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} $master]} { lappend flops $inst }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every flip-flop becomes its scan twin under the same name, with SCE on
# scan_en. SCD stays open until the chains are stitched.
proc scan_replace {} {
  global scan_flop_pattern
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0

  foreach inst [scan_flops] {
    set master [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master -> prefix base]} continue
    set scan_master [$db findMaster ${prefix}s$base]
    if {$scan_master eq "NULL"} { error "no scan twin for $master" }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$name: [$scan_master getName] has no pin $pin" }
      $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# Input pins reached from a net through buffers
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend sinks {*}[net_sinks $out] }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc flop_domain {inst} {
  set clocks {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks ($clocks)"
  }
  return [lindex $clocks 0]
}

# The flop whose D alone the Q of inst feeds, in the same domain: the next
# stage of a synchronizer or of a plain shift register
proc next_stage {inst domains} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { return "" }
  set qn [$inst findITerm Q_N]
  if {$qn ne "NULL" && [$qn getNet] ne "NULL"} { return "" }
  set loads {}
  foreach sink [net_sinks [$q getNet]] {
    if {[[$sink getMTerm] getName] eq "SCD"} continue
    lappend loads $sink
  }
  if {[llength $loads] != 1} { return "" }
  set sink [lindex $loads 0]
  set next [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domains $next]} { return "" }
  if {[dict get $domains $next] ne [dict get $domains $inst]} { return "" }
  return $next
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Runs of flops that must stay consecutive, in order. Runs start at flops
# that no other flop feeds alone; what is left lies on rings, which are cut
# anywhere.
proc scan_runs {flops domains} {
  set next {}
  set has_previous {}
  foreach flop $flops {
    set stage [next_stage $flop $domains]
    if {$stage ne ""} {
      dict set next $flop $stage
      dict set has_previous $stage 1
    }
  }
  set runs {}
  set seen {}
  foreach pass {heads rings} {
    foreach flop $flops {
      if {[dict exists $seen $flop]} continue
      if {$pass eq "heads" && [dict exists $has_previous $flop]} continue
      set run {}
      while {$flop ne "" && ![dict exists $seen $flop]} {
        dict set seen $flop 1
        lappend run $flop
        set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
      }
      lappend runs $run
    }
  }
  return $runs
}

# Cut the runs of one domain into stripes west to east with equal flop
# counts, then order each stripe in bands from south to north, alternating
# direction.
proc order_chains {runs count band} {
  set keyed {}
  set total 0
  foreach run $runs {
    lassign [flop_center [lindex $run 0]] x y
    lappend keyed [list $x $y $run]
    incr total [llength $run]
  }
  set keyed [lsort -integer -index 0 $keyed]

  set stripes {}
  set stripe {}
  set filled 0
  set target [expr {double($total) / $count}]
  foreach item $keyed {
    lappend stripe $item
    incr filled [llength [lindex $item 2]]
    if {$filled >= $target * ([llength $stripes] + 1) && [llength $stripes] < $count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  while {[llength $stripes] < $count} { lappend stripes {} }

  set chains {}
  foreach stripe $stripes {
    set banded {}
    foreach item $stripe {
      lassign $item x y run
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend banded [list $row $key $run]
    }
    set chain {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend chain {*}[lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

# Drop the tie cell and buffers that drove a scan output in the RTL.
proc clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] { if {[$other isInputSignal]} { incr loads } }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} { clear_driver $input }
    }
  }
}

# A chain that ends on a flop without reset shows X on its scan output after
# reset, so the last flop of a single-flop run that has a reset is moved to
# the end of its chain. A synchronizer is never a single-flop run.
proc end_on_reset_flop {chain single} {
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    set flop [lindex $chain $position]
    if {![dict exists $single $flop]} continue
    if {[$flop findITerm RESET_B] eq "NULL" && [$flop findITerm SET_B] eq "NULL"} continue
    return [concat [lreplace $chain $position $position] [list $flop]]
  }
  return $chain
}

proc scan_stitch {chain_plan} {
  global scan_buffer
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set flops [scan_flops]
  set domains {}
  foreach flop $flops { dict set domains $flop [flop_domain $flop] }

  set ports {}
  dict for {port clock} $chain_plan { dict lappend ports $clock $port }
  set runs_by_clock {}
  foreach run [scan_runs $flops $domains] {
    dict lappend runs_by_clock [dict get $domains [lindex $run 0]] $run
  }

  set buffer [$db findMaster $scan_buffer]
  set report {}
  dict for {clock runs} $runs_by_clock {
    if {![dict exists $ports $clock]} { error "no scan chain is planned for clock $clock" }
    set indices [lsort -integer [dict get $ports $clock]]
    set chains [order_chains $runs [llength $indices] [dbu 40]]
    set single {}
    foreach run $runs {
      if {[llength $run] == 1} { dict set single [lindex $run 0] 1 }
    }
    foreach index $indices chain $chains {
      set chain [end_on_reset_flop $chain $single]
      if {![llength $chain]} { error "scan chain $index on $clock is empty" }
      set previous [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$q getNet]
      }
      set out [port_net "scan_out\[$index\]"]
      clear_driver $out
      set last [lindex $chain end]
      set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
      lassign [$last getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $previous
      [$cell findITerm X] connect $out
      lappend report [format "chain %d  %-5s %6d flops" $index $clock [llength $chain]]
    }
  }
  dict for {clock indices} $ports {
    if {![dict exists $runs_by_clock $clock]} { error "clock $clock has scan chains but no flops" }
  }
  puts [join $report "\n"]
  return $report
}
