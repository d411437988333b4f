# ============================================================================
# views.tcl              Abstract, timing models and hand-off views
# ============================================================================
source flow/common.tcl

set stage_threads 8
set_thread_count $stage_threads

# One corner a session: with both loaded, the fast model was seen to take
# the slow clock-to-output delays.
set corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib [dict get [dict create slow $slow_lib fast $fast_lib] $corner]
set views_dir $out_dir/views
file mkdir $views_dir

foreach view [list $tech_lef $cell_lef $sram_lef] { read_lef $view }
read_liberty $corner_lib
read_liberty $sram_lib
read_db $out_dir/final.odb
read_spef $out_dir/final_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model is written from a copy of the functional SDC without its
# driving cells, which would otherwise be counted into every arc.
set handle [open $sdc_func]
set text [read $handle]
close $handle
set model_sdc $out_dir/views_model_func.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
file copy -force $out_dir/final_$corner.spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $out_dir/final.v $views_dir/$design.v
  foreach mode {func shift} {
    file copy -force $out_dir/final_$mode.sdc $views_dir/${design}_$mode.sdc
  }
}
