# ============================================================================
# clock_tree.tcl         Clock tree walks and gate balancing, shared by the
#                        tree stage and the ECO stage
# ============================================================================

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}


proc clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}


# Register clock pins: inputs named CLK on cells that are neither clock
# buffers, clock inverters, clock gates nor macros
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {__(clkbuf|clkinv|dlclkp|sdlclkp)} [$master getName]]} continue
    lappend pins $iterm
  }
  return $pins
}

# The nets from a clock net up to its branch's root, the net itself first
proc clock_ancestry {net} {
  set chain {}
  while 1 {
    lappend chain [$net getName]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer $driver]} { return $chain }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return $chain }
  }
}


# Mean slow-corner arrival of the register clock pins by branch root
proc branch_means {} {
  set sum {}
  set count {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [register_clock_pins $net]
    if {![llength $pins]} continue
    set root [lindex [clock_ancestry $net] end]
    foreach iterm $pins {
      dict incr count $root
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {![dict exists $sum $root]} { dict set sum $root 0.0 }
      dict set sum $root [expr {[dict get $sum $root] + $arrival}]
    }
  }
  set means {}
  dict for {root n} $count { dict set means $root [list [expr {[dict get $sum $root] / $n}] $n] }
  return $means
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

# ----------------------------------------------------------------------------
# Balance chains ahead of the clock gates
# ----------------------------------------------------------------------------
# A chain of clkbuf_2 stands between a gate's clock input and the tree net
# that fed it. Its cells and nets are named clock_balance_N.
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_stages 8

proc next_balance_name {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_balance_$index] ne "NULL" || [$block findNet clock_balance_$index] ne "NULL"} {
    incr index
  }
  return clock_balance_$index
}

# The chain's cells from the gate upwards
proc balance_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match clock_balance_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc add_balance_stages {gate count} {
  global clock_balance_buffer
  set block [ord::get_db_block]
  set box [$gate getBBox]
  for {set k 0} {$k < $count} {incr k} {
    set name [next_balance_name]
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $clock_balance_buffer \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name $name
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setSigType CLOCK }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
  }
}

# The stage farthest from the gate goes: its loads return to its input net.
proc remove_balance_stage {gate} {
  set chain [balance_chain $gate]
  if {![llength $chain]} { return 0 }
  set stage [lindex $chain end]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  return 1
}
