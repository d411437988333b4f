# ============================================================================
# ci_checks.tcl          Constraint and supply checks after global placement
# ============================================================================
# CHECK_ODB names the database, CHECK_MODE the mode (func or shift) and
# CHECK_SDC, if set, other constraints for that mode.
source flow/common.tcl

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} { incr passed; puts "PASS  $name: $detail" } else { incr failed; puts "FAIL  $name: $detail" }
}

# Every pattern of every object query in the constraints must find
# something, since a query with several patterns only warns about one that
# matches nothing.
proc strict_query {command} {
  rename ::sta::$command ::sta::${command}_unchecked
  proc ::sta::$command {args} [format {
    set found [::sta::%1$s_unchecked {*}$args]
    if {"-quiet" in $args} { return $found }
    set keys {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg in {-filter -of_objects}} {
        lappend keys $arg [lindex $args [incr i]]
      } elseif {[string match -* $arg]} {
        lappend keys $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {![llength [::sta::%1$s_unchecked -quiet {*}$keys $pattern]]} {
        error "%1$s $pattern matches nothing"
      }
    }
    if {![llength $found]} { error "%1$s $args matches nothing" }
    return $found
  } $command]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

if {[catch {
  set mode $::env(CHECK_MODE)
  set sdc [dict get [dict create func $sdc_func shift $sdc_shift capture $sdc_capture] $mode]
  if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
  read_kit
  read_db $::env(CHECK_ODB)
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    strict_query $command
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  if {[catch {read_sdc $sdc} message]} {
    result 0 sdc/$mode "$sdc: $message"
  } else {
    result 1 sdc/$mode "every name in $sdc matches"
  }

  set report $out_dir/ci_check_setup_$mode.rpt
  check_setup -verbose > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  # Asynchronous inputs are bounded by set_max_delay alone, and check_setup
  # reports the endpoints that only such a bound reaches (in shift, through
  # the synchronizer bypass) as unconstrained. Port 1 of every SRAM is tied
  # off, so its clock pin carries no clock.
  set findings {}
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "*missing set_input_delay*" $section] && $item in $async_inputs} continue
    if {[string match "*unclocked register*" $section] && [regexp {\.u_macro/clk1$} $item]} continue
    if {[string match "*unconstrained endpoint*" $section] && [llength [get_pins -quiet $item]]} {
      set bound [lindex [find_timing_paths -to [get_pins -quiet $item] -path_delay max] 0]
      if {$bound ne "" && [$bound is_path_delay]} continue
    }
    lappend findings "$section $item"
  }
  result [expr {![llength $findings]}] check_setup/$mode \
    [expr {[llength $findings] ? [join [lrange $findings 0 5] "; "] : "no unconstrained endpoint, clock or loop finding"}]

  # --------------------------------------------------------------------------
  # Supplies
  # --------------------------------------------------------------------------
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {![llength $open]}] supply/pins \
    [expr {[llength $open] ? "[llength $open] supply pins off their net: [lrange $open 0 4]" : "every supply pin on VDD or VSS"}]

  # Standard cells are not on their rows yet, so the grid is judged with the
  # fixed instances alone.
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    result $ok supply/$net [expr {$ok ? "check_power_grid passed" : $message}]
  }
} message]} {
  result 0 ci_checks "could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
