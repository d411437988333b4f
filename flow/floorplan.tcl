# ============================================================================
# floorplan.tcl          Outline, macros, keep-out, pins and taps
# ============================================================================
source flow/common.tcl

read_kit
read_verilog $out_dir/synth.v
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_x1  $die_width
set die_y1  $die_height
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_x1 - $die_margin}]
set core_y1 [expr {$die_y1 - $die_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# The core snaps to whole sites and rows, so the rest of the plan follows
# the core that the rows cover.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set W [expr {$core_x1 - $core_x0}]
set H [expr {$core_y1 - $core_y0}]
puts [format "core %.2f x %.2f um at (%.2f, %.2f)" $W $H $core_x0 $core_y0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set sram [[ord::get_db] findMaster $sram_master]
set macro_w [um [$sram getWidth]]
set macro_h [um [$sram getHeight]]

# The SRAM's port-0 pins (din0, dout0, addr0[0], wmask0, clk0) lie on its
# south face in R0, the rest of addr0 with csb0 and web0 on the west face
# near the south corner. R0 therefore faces port 0 south and MX north.
# The port-0 edge of each macro (the top of the south row, the bottom of
# the north row and of the east stack) stands pin_edge_offset into the
# global routing tile beyond it, so that the macro covers only that much of
# the tile that holds its pins. Each edge moves away from its neighbour by
# less than a tile to meet that. place_macro snaps the macro to its track
# grid (0.68 um steps in y), so the cover is measured after placement and
# the macro placed again by the difference until it lies within half a step.
proc edge_up {y offset} {
  global gcell_pitch
  set pitch [dbu $gcell_pitch]
  set v [dbu $y]
  return [um [expr {$v + ([dbu $offset] - $v) % $pitch}]]
}
proc edge_down {y offset} {
  global gcell_pitch
  set pitch [dbu $gcell_pitch]
  set v [dbu $y]
  return [um [expr {$v - ($v - [dbu $offset]) % $pitch}]]
}
# The part of its pin tile that a macro covers at its port-0 edge, in um
proc tile_cover {inst row} {
  global gcell_pitch
  set box [$inst getBBox]
  if {$row eq "south"} {
    return [um [expr {[$box yMax] % [dbu $gcell_pitch]}]]
  }
  return [um [expr {(-[$box yMin]) % [dbu $gcell_pitch]}]]
}
proc place_on_tile {inst x y orient row} {
  global pin_edge_offset
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set cover [tile_cover $inst $row]
    if {abs($cover - $pin_edge_offset) <= 0.34} { return $cover }
    set shift [expr {$pin_edge_offset - $cover}]
    set y [expr {$row eq "south" ? $y + $shift : $y - $shift}]
  }
  error [format "%s covers %.2f um of its pin tile, planned %.2f um" [$inst getName] $cover $pin_edge_offset]
}

set south_gap [expr {($W - 2 * $macro_edge_gap - 4 * $macro_w) / 3.0}]
set south_y   [expr {[edge_up [expr {$core_y0 + $south_strip + $macro_h}] $pin_edge_offset] - $macro_h}]
set north_y   [edge_down [expr {$core_y1 - $macro_edge_gap - $macro_h}] [expr {$gcell_pitch - $pin_edge_offset}]]
set east_y    [edge_up [expr {$south_y + $macro_h + $east_channel}] [expr {$gcell_pitch - $pin_edge_offset}]]
lassign [keepout_box] keepout_x0 keepout_y0

if {$south_gap < $macro_halo} {
  error [format "south row gaps of %.2f um are narrower than the halo" $south_gap]
}
if {$east_y + $macro_h > $keepout_y0} {
  error [format "the east stack ends at %.2f um, above the keep-out at %.2f um" \
    [expr {$east_y + $macro_h - $core_y0}] [expr {$keepout_y0 - $core_y0}]]
}

foreach {wrapper row slot orient} $macro_plan {
  set x [expr {$core_x0 + $macro_edge_gap + $slot * ($macro_w + $south_gap)}]
  switch $row {
    south { set y $south_y }
    north { set y $north_y }
    east  { set y $east_y }
  }
  set inst [find_macro $wrapper]
  set cover [place_on_tile $inst $x $y $orient $row]
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-24s %-3s at (%8.2f, %8.2f), covers %.2f um of its pin tile" $wrapper \
    [$inst getName] $orient [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] $cover]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cells in the square, and no signal wires on met1 to met4 out to the die
# edge. met5 stays free for the straps that cross it.
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $core_x1] [dbu $core_y1]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_x1] [dbu $die_y1]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Rows under the keep-out end at its west edge. A row whose top rail lies
# within 1 um below the keep-out ends there too: pdngen leaves that rail out
# beside the met1 obstruction, and the row's taps lose their supply.
set keepout_rail_gap 1.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] + $keepout_rail_gap <= $keepout_y0 || [um [$box xMax]] <= $keepout_x0} continue
  set row_site [$row getSite]
  set site_w   [$row_site getWidth]
  set name     [$row getName]
  set orient   [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {([dbu $keepout_x0] - $row_x) / $site_w}]
  odb::dbRow_destroy $row
  if {$sites * $site_w >= [dbu $min_row_width]} {
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $site_w
  }
}

# ----------------------------------------------------------------------------
# Soft blockages in narrow channels
# ----------------------------------------------------------------------------
# The placer would fill the gaps between neighbouring macros with logic,
# and global routing then overflows at their mouths. Buffers may still go
# there. This covers the south-row gaps and the east channel.
set macros {}
foreach {wrapper row slot orient} $macro_plan { lappend macros [find_macro $wrapper] }
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set ba [$a getBBox]
    set bb [$b getBBox]
    set gap_x [expr {[$bb xMin] - [$ba xMax]}]
    set gap_y [expr {[$bb yMin] - [$ba yMax]}]
    set span_y0 [expr {max([$ba yMin], [$bb yMin])}]
    set span_y1 [expr {min([$ba yMax], [$bb yMax])}]
    set span_x0 [expr {max([$ba xMin], [$bb xMin])}]
    set span_x1 [expr {min([$ba xMax], [$bb xMax])}]
    if {$gap_x > 0 && [um $gap_x] <= $soft_channel_max && $span_y1 > $span_y0} {
      set soft [odb::dbBlockage_create $block [$ba xMax] $span_y0 [$bb xMin] $span_y1]
      $soft setSoft
    }
    if {$gap_y > 0 && [um $gap_y] <= $soft_channel_max && $span_x1 > $span_x0} {
      set soft [odb::dbBlockage_create $block $span_x0 [$ba yMax] $span_x1 [$bb yMin]]
      $soft setSoft
    }
  }
}

# The pocket north of the east stack, between the north row's east macro
# and the keep-out, is a dead end: its nets reach the street only through
# the gap between u_eng_ram2 and u_eng_ram3. It is wider than a channel, so
# the rule above leaves it open, and the placer put about 4,200 cells there
# (R40), lane 1's among them while its registers lay in the street; the
# routed path from s2_d_minus_c to s3_k2 then ran through two chains of
# long-wire buffers and missed setup. A soft blockage keeps logic out and
# lets buffers in. Only the tie cells of u_eng_ram3's port-1 pins have a
# reason to stand near it, and they carry constants.
set north_east [find_macro u_eng_ram2]
set east_top   [find_macro u_eng_ram3]
set pocket_x0  [[$north_east getBBox] xMax]
set pocket_y0  [[$east_top getBBox] yMax]
set pocket_x1  [dbu $keepout_x0]
if {$pocket_x1 <= $pocket_x0} { error "no pocket between u_eng_ram2 and the keep-out" }
set soft [odb::dbBlockage_create $block $pocket_x0 $pocket_y0 $pocket_x1 [dbu $core_y1]]
$soft setSoft
puts [format "pocket: soft blockage %.2f x %.2f um at (%.2f, %.2f)" \
  [um [expr {$pocket_x1 - $pocket_x0}]] [expr {$core_y1 - [um $pocket_y0]}] [um $pocket_x0] [um $pocket_y0]]

# South strip
# The strip takes no logic, so that no register and no clock net lies
# beyond a gap (the floorplan check holds the registers out). The tie cells of the port-1 pins on the strip side of the south
# row stand locked under their pins, in the strip's top row (a second row
# where two would overlap), and a soft blockage covers the whole strip.
# Port buffers and repeaters may still go there.
set strip_y1 [expr {$south_y - $macro_halo}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $strip_y1 + 1e-6} { lappend strip_rows [list [$box yMax] $row] }
}
set strip_rows [lmap item [lsort -integer -decreasing -index 0 $strip_rows] {lindex $item 1}]
if {[llength $strip_rows] < 2} { error "the south strip holds fewer than two rows" }

set tie_master [[ord::get_db] findMaster $tie_cell]
set tie_w      [$tie_master getWidth]
set tie_pad    [expr {[[$tie_master getSite] getWidth]}]
set tie_spans  [dict create]
set tie_count  0
foreach {wrapper row slot orient} $macro_plan {
  if {$row ne "south"} continue
  set inst [find_macro $wrapper]
  set macro_box [$inst getBBox]
  set macro_mid [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk1|csb1|addr1)} [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] > $macro_mid} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    set drivers {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { lappend drivers [$it getInst] }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $tie_cell} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by one $tie_cell"
    }
    set tie [lindex $drivers 0]
    if {[$tie getPlacementStatus] eq "LOCKED"} continue
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set placed 0
    foreach strip_row $strip_rows {
      lassign [$strip_row getOrigin] row_x row_y
      set site_w [[$strip_row getSite] getWidth]
      set x [expr {$row_x + (($pin_x - $tie_w / 2 - $row_x) / $site_w) * $site_w}]
      set x0 [expr {$x - $tie_pad}]
      set x1 [expr {$x + $tie_w + $tie_pad}]
      set taken 0
      foreach {a b} [expr {[dict exists $tie_spans $row_y] ? [dict get $tie_spans $row_y] : {}}] {
        if {$x0 < $b && $a < $x1} { set taken 1 }
      }
      if {$taken} continue
      dict lappend tie_spans $row_y $x0 $x1
      $tie setOrient [$strip_row getOrient]
      $tie setLocation $x $row_y
      $tie setPlacementStatus LOCKED
      set placed 1
      incr tie_count
      break
    }
    if {!$placed} { error "no strip row has room for the tie cell of [$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
puts "strip: $tie_count tie cells locked under the south row's port-1 pins"
set soft [odb::dbBlockage_create $block [dbu $core_x0] [dbu $core_y0] [dbu $core_x1] [dbu $strip_y1]]
$soft setSoft

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    if {![llength $group]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# West edge, north to south, centred on the street
set street_mid [expr {($south_y + $macro_h + $north_y) / 2.0}]
set west [expand_ports $west_pins]
set y [expr {$street_mid + ([llength $west] - 1) * $west_pin_pitch / 2.0}]
foreach name $west {
  place_pin -pin_name $name -layer $pin_hor_layer -pin_size {1.0 0.3} \
    -location [list 0 [snap $y 0.34 0.68]] -force_to_die_boundary
  set y [expr {$y - $west_pin_pitch}]
}

# South edge, in groups centred on the mouths of the gaps
set south {}
foreach {gap patterns} $south_pin_groups {
  set names [expand_ports $patterns]
  set centre [expr {$core_x0 + $macro_edge_gap + $gap * ($macro_w + $south_gap) - $south_gap / 2.0}]
  set x [expr {$centre - ([llength $names] - 1) * $south_pin_pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_ver_layer -pin_size {0.28 1.0} \
      -location [list [snap $x 0.23 0.46] 0] -force_to_die_boundary
    set x [expr {$x + $south_pin_pitch}]
  }
  lappend south {*}$names
}

set placed [concat $west $south]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} { error "port $name is placed $count times" }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set ::env(TAP_CELL_NAME) $tap_cell
source $platform_dir/tapcell.tcl

report_design_area
save_stage floorplan
