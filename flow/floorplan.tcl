# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-out, pins and grid
# ----------------------------------------------------------------------------

source flow/floorplan_steps.tcl
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_synthesized_design

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells and macros over the core, on the scan netlist as it will be placed
lassign [design_areas] cell_area macro_area

# A layout in another's slot takes the die and core of that slot's database,
# which outline_source names (flow/outline.tcl); outline_extra_sites widens
# the core for the stop case. Otherwise the outline is sized as follows.
if {[info exists outline_source]} {
  source flow/outline.tcl
  source $outline_source
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $base_outline(die) {expr {double($value) / $dbu}}] die_x die_y die_width die_height
  lassign [lmap value $base_outline(core) {expr {double($value) / $dbu}}] core_x core_y core_right core_top
  if {abs($core_x - $core_margin) > 1e-6 || abs($core_y - $core_margin) > 1e-6} {
    error [format "floorplan: the slot's core starts at %.3f, %.3f um, not at the margin of %.3f um" $core_x $core_y $core_margin]
  }
  set m $core_margin
  set core_width  [expr {$core_right - $core_x + $outline_extra_sites * $site_width}]
  set core_height [expr {$core_top - $core_y}]
  set die_width   [expr {$die_width + $outline_extra_sites * $site_width}]
} else {
  set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
  set m $core_margin
  lassign [outline_for $core_area] core_width core_height die_width die_height
}

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

make_floorplan $core_width $core_height $die_width $die_height
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Process-monitor keep-out
# ----------------------------------------------------------------------------

lassign [place_keepout $die_width $die_height] keepout_x keepout_box cleared_low cleared_high
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
puts [format "floorplan: keep-out from %.3f to %.3f um high, rows cleared from %.3f to %.3f um" \
  [ord::dbu_to_microns $keepout_y1] [ord::dbu_to_microns $keepout_y2] \
  [ord::dbu_to_microns $cleared_low] [ord::dbu_to_microns $cleared_high]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_left   $m
set core_bottom $m
set core_right  [expr {$m + $core_width}]

lassign [block_macros] tables planes
lassign [master_size $table_master] table_width table_height
lassign [master_size $plane_master] plane_width plane_height

# Tint tables along the south-west, two face-to-face pairs side by side
set x $core_left
foreach {first second} $tables {
  set x [place_table_pair $first $second $x $core_bottom]
  set tables_east [expr {$x + $table_width}]
  set x [expr {$x + [sites_up [expr {$table_width + $table_pair_gap}]]}]
}
set table_top [expr {$core_bottom + $table_height}]
if {$tables_east + $macro_halo > $keepout_x} {
  error [format "floorplan: tables and halo end at %.2f um, east of the keep-out at %.2f um" \
    [expr {$tables_east + $macro_halo}] $keepout_x]
}

# Tile planes in three columns between the keep-out and the flush strip,
# filled by rows from the north: row r holds planes 3r to 3r + 2 from west
# to east, so the east column holds two. The west column is mirrored to face
# the middle one across a shared channel, which takes the width left over.
# The east column is mirrored to face the flush strip.
set plane_site_width [sites_up $plane_width]
set east_column      [expr {$core_right - $flush_strip - $plane_site_width}]
set middle_column    [expr {$east_column - 2.0 * $macro_halo - $plane_site_width}]
set west_column      [expr {$core_left + [sites_up [expr {$keepout_x + $keepout_size + $macro_halo - $core_left}]]}]
set shared_channel   [expr {$middle_column - $west_column - $plane_site_width}]
if {$shared_channel < $plane_channel} {
  error [format "floorplan: shared plane channel %.2f um, under %.2f um" $shared_channel $plane_channel]
}

set plane_pitch [expr {ceil($plane_height / $macro_y_step - 1e-6) * $macro_y_step}]
set top_row     [expr {$core_bottom + floor(($core_height - $plane_height) / $macro_y_step + 1e-6) * $macro_y_step}]
set index 0
foreach plane $planes {
  set y [expr {$top_row - ($index / 3) * $plane_pitch}]
  switch [expr {$index % 3}] {
    0 { place_macro -macro_name $plane -location [list $west_column   $y] -orientation MY -exact }
    1 { place_macro -macro_name $plane -location [list $middle_column $y] -orientation R0 -exact }
    2 { place_macro -macro_name $plane -location [list $east_column   $y] -orientation MY -exact }
  }
  incr index
}
puts [format "floorplan: plane columns at %.2f, %.2f and %.2f um, shared channel %.2f um" \
  $west_column $middle_column $east_column $shared_channel]

set macros [place_halos]
cut_rows_at_keepout $macros $keepout_box $cleared_low $cleared_high

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

insert_taps

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A layout in another's slot takes that slot's pin shapes as they stand. The
# supply pins come with the grid.
if {[info exists outline_source]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin $base_outline(pins) {
    lassign $pin name layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      continue
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  }
} else {
  place_scan_pins $core_left $core_width

  # Pixel pins stay above the table column
  set pixel_low [expr {$table_top + $macro_halo_rows + $pixel_pin_clearance}]
  set pixel_high [expr {$die_height - $core_margin}]
  place_edge_pins left:$pixel_low-$pixel_high right:* top:* 2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

# A layout in another's slot stops where its outline, rows, pins or upper
# grid differ from that slot's
if {[info exists outline_source]} {
  set outline [outline_of $block]
  foreach key {die core rows pins grid} {
    set ours   [dict get $outline $key]
    set theirs $base_outline($key)
    if {$ours ne $theirs} {
      set only_ours {}
      foreach item $ours {
        if {$item ni $theirs} { lappend only_ours $item }
      }
      set only_theirs {}
      foreach item $theirs {
        if {$item ni $ours} { lappend only_theirs $item }
      }
      error [format "floorplan: %s differs from the slot's (%d here only, first %s; %d there only, first %s)" \
        $key [llength $only_ours] [list [lindex $only_ours 0]] [llength $only_theirs] [list [lindex $only_theirs 0]]]
    }
  }
  puts [format "floorplan: die, core, %d rows, %d pin shapes and %d grid shapes on %s equal the slot's" \
    [llength [dict get $outline rows]] [llength [dict get $outline pins]] [llength [dict get $outline grid]] $outline_grid_layers]
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
report_design_area
write_db $flow_dir/2_floorplan.odb
