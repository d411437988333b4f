# ============================================================================
# common.tcl             Kit loading and helpers shared by the stages
# ============================================================================
source flow/config.tcl

set_thread_count $threads

proc read_kit {} {
  global tech_lef cell_lef sram_lef slow_lib sram_lib
  foreach view [list $tech_lef $cell_lef $sram_lef $slow_lib $sram_lib] {
    if {![file exists $view]} { error "missing view $view" }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $slow_lib
  read_liberty $sram_lib
}

proc bar_cells {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {name} {
  global out_dir sdc_func
  read_kit
  read_db $out_dir/$name.odb
  read_sdc $sdc_func
  bar_cells
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb.tmp
  file rename -force $out_dir/$name.odb.tmp $out_dir/$name.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep-out square at the die's northeast corner, {x0 y0 x1 y1} in um. Its
# side is rounded up to 10 nm: off the manufacturing grid, it put the ends
# of the met4 straps that stop at it off the grid too (x.1b OFFGRID).
proc keepout_box {} {
  global keepout_fraction
  set die [[ord::get_db_block] getDieArea]
  set side [expr {ceil($keepout_fraction * [um [$die dx]] * 100.0) / 100.0}]
  return [list [expr {[um [$die xMax]] - $side}] [expr {[um [$die yMax]] - $side}] \
    [um [$die xMax]] [um [$die yMax]]]
}

# The SRAM instance whose name starts with the wrapper's, such as
# u_hist_ram0.u_macro (flat) or u_hist_ram0/u_macro (hierarchical)
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}


# Nets over the antenna rules, counted from the checker's report as well as
# from its return value: in one ECO round (R16) the check printed three
# violating nets and the repair loop around it still ended.
proc antenna_nets {report} {
  file delete -force $report
  set count [check_antennas -report_file $report]
  if {![string is integer -strict $count]} { set count 0 }
  set listed 0
  if {[file exists $report]} {
    set handle [open $report]
    set listed [regexp -all -line {^Net: } [read $handle]]
    close $handle
  }
  return [expr {max($count, $listed)}]
}
