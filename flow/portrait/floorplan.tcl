# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-out, pins and grid of the portrait
#                derivative
# ----------------------------------------------------------------------------

# The base's floorplan builds its landscape arrangement in, so the
# derivative has this script of its own. Macros are found by master and
# placed from the core's edges, the keep-out and the settings; the stage
# stops on an outline off its aspect, a macro or halo that meets the
# keep-out, and a channel or row piece under the tap rule.

source flow/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs(SS) {
  read_liberty $lib
}

read_verilog $flow_dir/1_synth.v
link_design $top_module
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
run_hook constraints

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells and macros over the core, on the scan netlist as it will be placed,
# sized as the base sizes its core
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]

# With the die r h wide and h high (r = width over height), h solves
# (r h - 2 m) (h - 2 m) = core area
set m $core_margin
set r $die_aspect
set die_height [expr {(2.0 * $m * ($r + 1.0) + sqrt(pow(2.0 * $m * ($r + 1.0), 2) - 4.0 * $r * (4.0 * $m * $m - $core_area))) / (2.0 * $r)}]
set core_rows  [expr {int(round(($die_height - 2.0 * $m) / $row_height))}]
set core_sites [expr {int(round(($r * $die_height - 2.0 * $m) / $site_width))}]

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width  [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $outline_aspect - 1.0) > $aspect_tolerance} {
  error [format "floorplan: die %.2f x %.2f um is %.4f:1, off %.4f:1 by more than %.1f %%" \
    $die_width $die_height $aspect $outline_aspect [expr {100.0 * $aspect_tolerance}]]
}

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Process-monitor keep-out
# ----------------------------------------------------------------------------

set keepout_x [expr {$keepout_x_share * $die_width - $keepout_size / 2.0}]
set keepout_y [expr {$keepout_y_share * $die_height - $keepout_size / 2.0}]
set keepout_box [list \
  [ord::microns_to_dbu $keepout_x] \
  [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu [expr {$keepout_x + $keepout_size}]] \
  [ord::microns_to_dbu [expr {$keepout_y + $keepout_size}]]]
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2

odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

# As in the base, every row that the keep-out touches is cleared over its
# width, and so is the row on either side, which shares a rail with them,
# so that no rail via comes near the M4 blockage.
set row_step     [ord::microns_to_dbu $row_height]
set core_y       [[$block getCoreArea] yMin]
set cleared_low  [expr {$core_y + (($keepout_y1 - $core_y) / $row_step - 1) * $row_step}]
set cleared_high [expr {$core_y + (($keepout_y2 - $core_y + $row_step - 1) / $row_step + 1) * $row_step}]
odb::dbBlockage_create $block $keepout_x1 $cleared_low $keepout_x2 $cleared_high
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

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Round a length up to whole sites, or to whole macro steps
proc sites_up {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}
proc steps_up {length} {
  return [expr {ceil($length / $::macro_y_step - 1e-6) * $::macro_y_step}]
}

set tables [instances_of $table_master]
set planes [instances_of $plane_master]
if {[llength $tables] != 4 || [llength $planes] != 8} {
  error "floorplan: expected 4 $table_master and 8 $plane_master, found [llength $tables] and [llength $planes]"
}
lassign [master_size $table_master] table_width table_height
lassign [master_size $plane_master] plane_width plane_height

# Tint tables against the west core edge: two face-to-face pairs, the first
# pair in the south. The first of each pair is mirrored, so both pin edges
# of a pair face its channel.
set table_pitch [steps_up [expr {$table_height + $table_stack_gap}]]
set y $core_bottom
foreach {first second} $tables {
  place_macro -macro_name $first  -location [list $core_left $y] -orientation MY -exact
  set x [expr {$core_left + [sites_up $table_width] + $table_channel}]
  place_macro -macro_name $second -location [list $x $y] -orientation R0 -exact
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
set halo_x [ord::microns_to_dbu $macro_halo]
set halo_y [ord::microns_to_dbu $macro_halo_rows]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                 [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lassign $halo x1 y1 x2 y2
  if {$x1 < $keepout_x2 && $keepout_x1 < $x2 && $y1 < $keepout_y2 && $keepout_y1 < $y2} {
    error "floorplan: [$inst getName] or its halo meets the keep-out"
  }
  odb::dbBlockage_create $block {*}$halo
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

# Rows are cut over the cleared band before the taps go in, so that taps
# and end caps stand at the keep-out's sides and none inside. A piece left
# between the keep-out and a macro's halo that is under the minimum row
# width would get no taps, so it is cut away too.
set min_row [ord::microns_to_dbu $min_row_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cleared_low || [$box yMin] >= $cleared_high ||
      [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set name      [$row getName]
  set site      [$row getSite]
  set orient    [$row getOrient]
  set pitch     [$site getWidth]
  set row_left  [$box xMin]
  set row_right [$box xMax]
  set row_y     [$box yMin]
  set row_top   [$box yMax]

  set west_end   $keepout_x1
  set east_start $keepout_x2
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$macro yMax] + $halo_y <= $row_y || [$macro yMin] - $halo_y >= $row_top} {
      continue
    }
    set edge [expr {[$macro xMax] + $halo_x}]
    if {$edge <= $keepout_x1 && $keepout_x1 - $edge < $min_row} {
      set west_end [expr {min($west_end, $edge)}]
    }
    set edge [expr {[$macro xMin] - $halo_x}]
    if {$edge >= $keepout_x2 && $edge - $keepout_x2 < $min_row} {
      set east_start [expr {max($east_start, $edge)}]
    }
  }

  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $row_left) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_start [expr {$row_left + (($east_start - $row_left + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_right - $east_start) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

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

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo_rows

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

# Scan pins stand in pairs, one pair per chain: chains 0 to 7 at the centres
# of eight slices of the south edge, the register-clock chain beside chain 0.
set slice [expr {$core_width / $scan_chains(clk_core)}]
set pin_size [list 0.024 0.240]
for {set i 0} {$i < $scan_chains(clk_core) + $scan_chains(clk_reg)} {incr i} {
  if {$i < $scan_chains(clk_core)} {
    set centre [expr {$core_left + ($i + 0.5) * $slice}]
  } else {
    set centre [expr {$core_left + 0.25 * $slice}]
  }
  place_pin -pin_name "$scan_in_port\[$i\]"  -layer $pin_layer_vertical -pin_size $pin_size \
    -location [list [expr {$centre - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name "$scan_out_port\[$i\]" -layer $pin_layer_vertical -pin_size $pin_size \
    -location [list [expr {$centre + 0.48}] 0] -force_to_die_boundary
}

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

set_io_pin_constraint -pin_names [get_ports $edge_ports(west)]  -region left:$pixel_low-$pixel_high
set_io_pin_constraint -pin_names [get_ports $edge_ports(east)]  -region right:$tile_low-$tile_high
set_io_pin_constraint -pin_names [get_ports $edge_ports(north)] -region $register_region
set_io_pin_constraint -pin_names [get_ports $edge_ports(south)] -region bottom:*

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin \
  -min_distance $pin_min_tracks -min_distance_in_tracks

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
