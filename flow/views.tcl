# ============================================================================
# views.tcl              Hand-off views of the final database
# ============================================================================
source flow/common.tcl

# The views are written side by side, one session each.
set_thread_count 1

set view      $::env(VIEW)
set views_dir $out_dir/views
if {$view ni {constraints model abstract netlist}} { error "no view named $view" }
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The final stage writes each mode's SDC as the timer read it. The mode SDCs
# source a helper of the sign-off tool, which integration does not have.
# These copies need no helper, and their port delays are numbers.
if {$view eq "constraints"} {
  foreach {mode title sdc} [list func Functional $sdc_func shift "Scan shift" $sdc_shift \
                              capture "Scan capture" $sdc_capture] {
    set handle [open $out_dir/final_$mode.sdc]
    set text [read $handle]
    close $handle
    set rule "# [string repeat = 76]"
    set handle [open $views_dir/${design}_$mode.sdc w]
    puts $handle $rule
    puts $handle [format "# %-26s %s" ${design}_$mode.sdc "$title mode constraints for integration"]
    puts $handle $rule
    puts $handle "# Written by flow/views.tcl from $sdc as the timer read it on the"
    puts $handle "# final database. Port delays count from the clock arrival at the register"
    puts $handle "# clock pin that -reference_pin names, the register nearest the mean arrival.\n"
    puts -nonewline $handle $text
    close $handle
  }
  exit
}

foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }

# ----------------------------------------------------------------------------
# Timing model and parasitics of one corner
# ----------------------------------------------------------------------------
# One corner a session: with two loaded, the fast model took the slow
# clock-to-output delays, which would hide hold violations at the chip.
if {$view eq "model"} {
  set corner $::env(VIEW_CORNER)
  set rules  [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_db $out_dir/final.odb

  # The extraction rules hold no via resistance, so the cuts take the kit's
  # nominal values in ohms, as in the final stage and sign-off.
  set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set spef $views_dir/${design}_$corner.spef
  write_spef $spef
  read_spef $spef

  # The driving cell of the clock ports would be counted into every arc, so
  # the model is written from the functional SDC without driving cells.
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  set model_sdc $out_dir/views_model_$corner.sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $handle
  set ::clock_tree_built 1
  read_sdc $model_sdc

  set liberty $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.tmp

  # The SRAM has a typical view only, which every corner reads.
  set note "Functional mode at $corner. Paths through the SRAMs are estimates:\
the SRAM has a typical view only, timed at every corner with a derate of 10%."
  set handle [open $liberty.tmp]
  set text [read $handle]
  close $handle
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "no comment in the timing model"
  }

  # The model gives the supplies as signal inputs. They become supply pins
  # at the corner's voltage, as in the cell libraries.
  regexp {_(\d)v(\d\d)$} $corner -> volts hundredths
  set supplies "voltage_map (VDD, $volts.$hundredths);\n  voltage_map (VSS, 0.00);\n"
  if {![regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1  $supplies" text]} {
    error "no nominal voltage in the timing model"
  }
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
    if {![regsub $pattern $text $supply text]} {
      error "no supply pin $net in the timing model"
    }
  }
  set handle [open $liberty w]
  puts -nonewline $handle "/* $note */\n$text"
  close $handle
  file delete $liberty.tmp
  exit
}

read_db $out_dir/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract obstructs every layer over the whole die, met5 too, which
# buries the supply pins. Its obstructions are replaced: li1 to met4 over
# the die, and met5 over the keep-out between the straps, so that no signal
# of the chip crosses it.
if {$view eq "abstract"} {
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp

  set die [$block getDieArea]
  set die_box [format "%.3f %.3f %.3f %.3f" \
    [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set obstruction "  OBS\n"
  foreach layer {li1 met1 met2 met3 met4} {
    append obstruction "    LAYER $layer ;\n      RECT $die_box ;\n"
  }

  # The keep-out is the met4 obstruction of the floorplan that reaches the
  # northeast die corner.
  set keepout {}
  foreach item [$block getObstructions] {
    set box [$item getBBox]
    if {[[$box getTechLayer] getName] eq "met4" && [$box xMax] == [$die xMax]
        && [$box yMax] == [$die yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} { error "no keep-out obstruction on met4" }

  set straps {}
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] > [$keepout yMin] && [$box yMin] < [$die yMax]
            && [$box xMin] <= [$keepout xMin] && [$box xMax] >= [$die xMax]} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  append obstruction "    LAYER met5 ;\n"
  set y [$keepout yMin]
  foreach strap [concat $straps [list [list [$die yMax] [$die yMax]]]] {
    lassign $strap y0 y1
    if {$y0 > $y} {
      append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [um [$keepout xMin]] [um $y] [um [$die xMax]] [um [expr {min($y0, [$die yMax])}]]]
    }
    set y [expr {max($y, $y1)}]
  }
  append obstruction "  END\n"

  set handle [open $lef.tmp]
  set text [read $handle]
  close $handle
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    error "no obstruction section in the abstract"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $lef.tmp
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
if {$view eq "netlist"} {
  set physical_cells {
    sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1
  }
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design}_power.v
}
