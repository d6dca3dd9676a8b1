# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-out, pins and grid
# ----------------------------------------------------------------------------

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

# Cells and macros over the core, on the scan netlist as it will be placed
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

  # Die height h solves (1.4 h - 2 m) (h - 2 m) = core area
  set m $core_margin
  set a $die_aspect
  set die_height [expr {(2.0 * $m * ($a + 1.0) + sqrt(pow(2.0 * $m * ($a + 1.0), 2) - 4.0 * $a * (4.0 * $m * $m - $core_area))) / (2.0 * $a)}]
  set core_rows  [expr {int(round(($die_height - 2.0 * $m) / $row_height))}]
  set core_sites [expr {int(round(($a * $die_height - 2.0 * $m) / $site_width))}]

  set core_width  [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
  set die_width  [expr {$core_width + 2.0 * $m}]
  set die_height [expr {$core_height + 2.0 * $m}]
}

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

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

# The keep-out's edges lie off the row grid, so a rail along its north edge
# would keep a via stack 0.049 um from the M4 blockage, where 0.072 um are
# needed. Every row that the keep-out touches is therefore cleared over its
# width, and so is the row on either side, which shares a rail with them.
# The rails follow the rows, so they and their vias go too.
set row_step     [ord::microns_to_dbu $row_height]
set core_y       [[$block getCoreArea] yMin]
set cleared_low  [expr {$core_y + (($keepout_y1 - $core_y) / $row_step - 1) * $row_step}]
set cleared_high [expr {$core_y + (($keepout_y2 - $core_y + $row_step - 1) / $row_step + 1) * $row_step}]
odb::dbBlockage_create $block $keepout_x1 $cleared_low $keepout_x2 $cleared_high
puts [format "floorplan: keep-out from %.3f to %.3f um high, rows cleared from %.3f to %.3f um" \
  [ord::dbu_to_microns $keepout_y1] [ord::dbu_to_microns $keepout_y2] \
  [ord::dbu_to_microns $cleared_low] [ord::dbu_to_microns $cleared_high]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_left   $m
set core_bottom $m
set core_right  [expr {$m + $core_width}]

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

# Round a width up to whole sites
proc sites_up {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}

set tables [instances_of $table_master]
set planes [instances_of $plane_master]
if {[llength $tables] != 4 || [llength $planes] != 8} {
  error "floorplan: expected 4 $table_master and 8 $plane_master, found [llength $tables] and [llength $planes]"
}
lassign [master_size $table_master] table_width table_height
lassign [master_size $plane_master] plane_width plane_height

# Tint tables along the south-west, two face-to-face pairs. The first of
# each pair is mirrored, so both pin edges of a pair face one channel.
set x $core_left
foreach {first second} $tables {
  place_macro -macro_name $first  -location [list $x $core_bottom] -orientation MY -exact
  set x [expr {$x + [sites_up $table_width] + $table_channel}]
  place_macro -macro_name $second -location [list $x $core_bottom] -orientation R0 -exact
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

set halo_x [ord::microns_to_dbu $macro_halo]
set halo_y [ord::microns_to_dbu $macro_halo_rows]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
}

# Rows are cut over the cleared band before the taps go in, so that taps
# and end caps stand at the keep-out's sides and none inside. A piece left
# between the keep-out and a macro's halo that is under the minimum row width
# would get no taps, so it is cut away too.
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

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo_rows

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

  set pixel_low [expr {$table_top + $macro_halo_rows + $pixel_pin_clearance}]
  set pixel_high [expr {$die_height - $core_margin}]
  set_io_pin_constraint -pin_names [get_ports $edge_ports(west)]  -region left:$pixel_low-$pixel_high
  set_io_pin_constraint -pin_names [get_ports $edge_ports(east)]  -region right:*
  set_io_pin_constraint -pin_names [get_ports $edge_ports(north)] -region top:*
  set_io_pin_constraint -pin_names [get_ports $edge_ports(south)] -region bottom:*

  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $core_margin \
    -min_distance 2 -min_distance_in_tracks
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
