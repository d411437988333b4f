# ============================================================================
# final.tcl              Final database, netlist, parasitics and timing
# ============================================================================
source flow/common.tcl

set stage_threads 8
set_thread_count $stage_threads
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ----------------------------------------------------------------------------
# Timing of one mode
# ----------------------------------------------------------------------------
# Each mode is timed in a session of its own, started below with FINAL_MODE
# set. Two modes in one session were seen to lose the port budgets of one.
if {[info exists ::env(FINAL_MODE)]} {
  set mode $::env(FINAL_MODE)
  set sdc [dict get [dict create func $sdc_func shift $sdc_shift capture $sdc_capture] $mode]

  define_corners slow fast
  foreach view [list $tech_lef $cell_lef $sram_lef] { read_lef $view }
  read_liberty -corner slow $slow_lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $fast_lib
  read_liberty -corner fast $sram_lib
  read_db $out_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/final_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  write_sdc -no_timestamp $out_dir/final_$mode.sdc

  set metrics {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend metrics [format "%-12s %10.3f %10.3f %10.3f %10.3f" ${mode}_$corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 3 > $out_dir/final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 3 > $out_dir/final_${mode}_${corner}_hold.rpt
  }
  set handle [open $out_dir/final_timing_$mode.txt w]
  puts $handle [join $metrics "\n"]
  close $handle

  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/final_${mode}_electrical.rpt
  report_clock_skew -digits 3 > $out_dir/final_${mode}_skew.rpt
  exit
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# The ECO stages normally come first. FINAL_FROM=route takes the routed
# database as it is.
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco_leaf"}]
read_liberty $slow_lib
read_liberty $sram_lib
read_db $out_dir/$final_from.odb

# Written ahead of extraction, which drops the router's patches from the
# database in memory
set physical_cells {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1
}
save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells $physical_cells $out_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction rules hold no via resistance, so the cuts take the kit's
# nominal values in ohms, as sign-off does.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
  write_spef $out_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set metrics [list [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]]
foreach mode {func shift capture} {
  exec env FINAL_MODE=$mode openroad -exit -no_splash -threads $stage_threads flow/final.tcl \
    >@ stdout 2>@ stderr
  set handle [open $out_dir/final_timing_$mode.txt]
  lappend metrics {*}[split [string trim [read $handle]] "\n"]
  close $handle
}

set handle [open $out_dir/final_metrics.txt w]
puts $handle [join $metrics "\n"]
close $handle
puts [join $metrics "\n"]
