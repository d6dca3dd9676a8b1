# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-out, pins and grid of the portrait
#                derivative
# ----------------------------------------------------------------------------

# The base's floorplan builds its landscape arrangement in, so the
# derivative has this script of its own. Macros are found by master and
# placed from the core's edges, the keep-out and the settings; the stage
# stops on an outline off its aspect, a macro or halo that meets the
# keep-out, and a channel or row piece under the tap rule.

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

# Cells and macros over the core, on the scan netlist as it will be placed,
# sized as the base sizes its core
lassign [design_areas] cell_area macro_area
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
set m $core_margin
lassign [outline_for $core_area] core_width core_height die_width die_height

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $outline_aspect - 1.0) > $aspect_tolerance} {
  error [format "floorplan: die %.2f x %.2f um is %.4f:1, off %.4f:1 by more than %.1f %%" \
    $die_width $die_height $aspect $outline_aspect [expr {100.0 * $aspect_tolerance}]]
}

make_floorplan $core_width $core_height $die_width $die_height
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Process-monitor keep-out
# ----------------------------------------------------------------------------

lassign [place_keepout $die_width $die_height] keepout_x keepout_box cleared_low cleared_high
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
puts [format "floorplan: keep-out %.3f to %.3f um wide, %.3f to %.3f um high, rows cleared from %.3f to %.3f um" \
  $keepout_x [expr {$keepout_x + $keepout_size}] \
  [ord::dbu_to_microns $keepout_y1] [ord::dbu_to_microns $keepout_y2] \
  [ord::dbu_to_microns $cleared_low] [ord::dbu_to_microns $cleared_high]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_left   $m
set core_bottom $m
set core_right  [expr {$m + $core_width}]
set core_top    [expr {$m + $core_height}]

lassign [block_macros] tables planes
lassign [master_size $table_master] table_width table_height
lassign [master_size $plane_master] plane_width plane_height

# Tint tables against the west core edge: two face-to-face pairs, the first
# pair in the south
set table_pitch [steps_up [expr {$table_height + $table_stack_gap}]]
set y $core_bottom
foreach {first second} $tables {
  set x [place_table_pair $first $second $core_left $y]
  set tables_east [expr {$x + $table_width}]
  set table_top   [expr {$y + $table_height}]
  set y [expr {$y + $table_pitch}]
}

# Tile planes as one face-to-face pair of columns of four against the east
# core edge. The west column is mirrored, so that both columns' pin edges
# face the shared channel. Row r holds planes 2r (west) and 2r + 1 (east),
# numbered from the north.
set plane_site_width [sites_up $plane_width]
set east_column    [expr {$core_right - $plane_site_width - $plane_east_inset * $site_width}]
set shared_channel [expr {$plane_shared_sites * $site_width}]
set west_column    [expr {$east_column - $shared_channel - $plane_site_width}]
set plane_pitch    [steps_up $plane_height]
set column_height  [expr {3 * $plane_pitch + $plane_height}]
switch $plane_band {
  north { set column_bottom [expr {$core_bottom + floor(($core_height - $column_height) / $macro_y_step + 1e-6) * $macro_y_step}] }
  south { set column_bottom $core_bottom }
  default { error "floorplan: plane_band is $plane_band, not north or south" }
}
set index 0
foreach plane $planes {
  set y [expr {$column_bottom + (3 - $index / 2) * $plane_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $plane -location [list $west_column $y] -orientation MY -exact
  } else {
    place_macro -macro_name $plane -location [list $east_column $y] -orientation R0 -exact
  }
  incr index
}
set column_top [expr {$column_bottom + $column_height}]
puts [format "floorplan: tables %.2f um wide to %.2f um high; plane columns at %.2f and %.2f um from %.2f to %.2f um high, shared channel %.2f um" \
  $tables_east $table_top $west_column $east_column $column_bottom $column_top $shared_channel]

# Halos, and the stops on the keep-out and the tap rule
set macros [place_halos]
set halo_x [ord::microns_to_dbu $macro_halo]
set halo_y [ord::microns_to_dbu $macro_halo_rows]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] - $halo_x < $keepout_x2 && $keepout_x1 < [$box xMax] + $halo_x &&
      [$box yMin] - $halo_y < $keepout_y2 && $keepout_y1 < [$box yMax] + $halo_y} {
    error "floorplan: [$inst getName] or its halo meets the keep-out"
  }
}

set channels [list \
  "table channel"  [expr {$table_channel - 2.0 * $macro_halo}] \
  "plane channel"  [expr {$shared_channel - 2.0 * $macro_halo}] \
  "lane band"      [expr {$west_column - $macro_halo - $tables_east - $macro_halo}]]
foreach {name width} $channels {
  if {$width < $min_row_width} {
    error [format "floorplan: %s has %.2f um of rows, under the tap rule's %.1f um" $name $width $min_row_width]
  }
  puts [format "floorplan: %s %.2f um of rows inside the halos" $name $width]
}

cut_rows_at_keepout $macros $keepout_box $cleared_low $cleared_high

# The plane columns stop 1.77 um short of the north core edge, since they
# stand on the macro step. The four rows left above them lie far from every
# spare module and from the lanes, so they end at the columns' west halo.
if {$plane_band eq "north"} {
  set strip_low  [ord::microns_to_dbu [expr {$column_top + $macro_halo_rows}]]
  set strip_west [ord::microns_to_dbu [expr {$west_column - $macro_halo}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $strip_low || [$box xMax] <= $strip_west} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$site getWidth]
    set left   [$box xMin]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($strip_west - $left) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_lanes $site $left $y $orient HORIZONTAL $sites $pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

insert_taps

# Every row piece left must hold the tap rule, or its cells get no tap
set short_rows 0
foreach row [$block getRows] {
  set width [ord::dbu_to_microns [expr {[$row getSiteCount] * [[$row getSite] getWidth]}]]
  if {$width < $min_row_width} {
    puts [format "floorplan: row %s is %.2f um wide at %.3f um" [$row getName] $width \
      [ord::dbu_to_microns [lindex [$row getOrigin] 1]]]
    incr short_rows
  }
}
if {$short_rows > 0} {
  error "floorplan: $short_rows row pieces under the tap rule's $min_row_width um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_scan_pins $core_left $core_width

# Pixel pins on the west edge above the table column; tile pins on the east
# edge in the flush band; register pins on the north edge over the lanes
set pixel_low  [expr {$table_top + $macro_halo_rows + $pixel_pin_clearance}]
set pixel_high [expr {$die_height - $core_margin}]
if {$plane_band eq "north"} {
  set tile_low  $core_margin
  set tile_high [expr {$column_bottom - $macro_halo_rows}]
} else {
  set tile_low  [expr {$column_top + $macro_halo_rows}]
  set tile_high [expr {$die_height - $core_margin}]
}
switch $register_pins_over {
  lanes   { set register_region [format "top:%.3f-%.3f" [expr {$tables_east + $macro_halo}] [expr {$west_column - $macro_halo}]] }
  default { set register_region top:* }
}
puts [format "floorplan: pixel pins %.2f to %.2f um, tile pins %.2f to %.2f um, register pins %s" \
  $pixel_low $pixel_high $tile_low $tile_high $register_region]

place_edge_pins left:$pixel_low-$pixel_high right:$tile_low-$tile_high $register_region $pin_min_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
report_design_area
write_db $flow_dir/2_floorplan.odb
