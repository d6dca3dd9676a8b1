# ----------------------------------------------------------------------------
# floorplan_steps.tcl  Steps shared by the landscape and portrait floorplans
# ----------------------------------------------------------------------------

source flow/stage.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_synthesized_design {} {
  read_libraries SS
  read_verilog $::flow_dir/1_synth.v
  link_design $::top_module
  read_sdc $::sdc_file
  uplevel #0 [list source $::platform_dir/setRC.tcl]
  set_dont_use $::dont_use
  run_hook constraints
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the netlist as it will be placed
proc design_areas {} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Core and die of the given core area at the die aspect r (width over
# height). The die height h solves (r h - 2 m) (h - 2 m) = core area, and
# the core is then rounded to whole rows and sites.
proc outline_for {core_area} {
  set m $::core_margin
  set r $::die_aspect
  set die_height [expr {(2.0 * $m * ($r + 1.0) + sqrt(pow(2.0 * $m * ($r + 1.0), 2) - 4.0 * $r * (4.0 * $m * $m - $core_area))) / (2.0 * $r)}]
  set core_rows  [expr {int(round(($die_height - 2.0 * $m) / $::row_height))}]
  set core_sites [expr {int(round(($r * $die_height - 2.0 * $m) / $::site_width))}]

  set core_width  [expr {$core_sites * $::site_width}]
  set core_height [expr {$core_rows * $::row_height}]
  set die_width  [expr {$core_width + 2.0 * $m}]
  set die_height [expr {$core_height + 2.0 * $m}]
  return [list $core_width $core_height $die_width $die_height]
}

proc make_floorplan {core_width core_height die_width die_height} {
  set m $::core_margin
  initialize_floorplan \
    -site      $::site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
  uplevel #0 [list source $::platform_dir/openRoad/make_tracks.tcl]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Process-monitor keep-out
# ----------------------------------------------------------------------------

# The keep-out's edges lie off the row grid, so a rail along its north edge
# would keep a via stack 0.049 um from the M4 blockage, where 0.072 um are
# needed. Every row that the keep-out touches is therefore cleared over its
# width, and so is the row on either side, which shares a rail with them.
# The rails follow the rows, so they and their vias go too. Returns the
# keep-out's west edge in microns, and its box and the cleared band in
# database units.
proc place_keepout {die_width die_height} {
  set block [ord::get_db_block]
  set keepout_x [expr {$::keepout_x_share * $die_width - $::keepout_size / 2.0}]
  set keepout_y [expr {$::keepout_y_share * $die_height - $::keepout_size / 2.0}]
  set keepout_box [list \
    [ord::microns_to_dbu $keepout_x] \
    [ord::microns_to_dbu $keepout_y] \
    [ord::microns_to_dbu [expr {$keepout_x + $::keepout_size}]] \
    [ord::microns_to_dbu [expr {$keepout_y + $::keepout_size}]]]
  lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2

  odb::dbBlockage_create $block {*}$keepout_box
  foreach layer_name $::keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
  }

  set row_step     [ord::microns_to_dbu $::row_height]
  set core_y       [[$block getCoreArea] yMin]
  set cleared_low  [expr {$core_y + (($keepout_y1 - $core_y) / $row_step - 1) * $row_step}]
  set cleared_high [expr {$core_y + (($keepout_y2 - $core_y + $row_step - 1) / $row_step + 1) * $row_step}]
  odb::dbBlockage_create $block $keepout_x1 $cleared_low $keepout_x2 $cleared_high
  return [list $keepout_x $keepout_box $cleared_low $cleared_high]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

# The four tint tables and the eight planes, by name
proc block_macros {} {
  set tables [instances_of $::table_master]
  set planes [instances_of $::plane_master]
  if {[llength $tables] != 4 || [llength $planes] != 8} {
    error "floorplan: expected 4 $::table_master and 8 $::plane_master, found [llength $tables] and [llength $planes]"
  }
  return [list $tables $planes]
}

# A face-to-face pair of tint tables with its channel, the first mirrored so
# that both pin edges face the channel. Returns the second table's x.
proc place_table_pair {first second x y} {
  lassign [master_size $::table_master] table_width
  place_macro -macro_name $first  -location [list $x $y] -orientation MY -exact
  set x [expr {$x + [sites_up $table_width] + $::table_channel}]
  place_macro -macro_name $second -location [list $x $y] -orientation R0 -exact
  return $x
}

# Every placed macro is fixed and gets its halo as a placement blockage.
# Returns the macros.
proc place_halos {} {
  set block [ord::get_db_block]
  set halo_x [ord::microns_to_dbu $::macro_halo]
  set halo_y [ord::microns_to_dbu $::macro_halo_rows]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
  return $macros
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows are cut over the cleared band before the taps go in, so that taps
# and end caps stand at the keep-out's sides and none inside. A piece left
# between the keep-out and a macro's halo that is under the minimum row
# width would get no taps, so it is cut away too.
proc cut_rows_at_keepout {macros keepout_box cleared_low cleared_high} {
  set block [ord::get_db_block]
  lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set halo_x  [ord::microns_to_dbu $::macro_halo]
  set halo_y  [ord::microns_to_dbu $::macro_halo_rows]
  set min_row [ord::microns_to_dbu $::min_row_width]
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
}

proc insert_taps {} {
  tapcell \
    -distance       $::tap_distance \
    -tapcell_master $::tap_master \
    -endcap_master  $::tap_master \
    -halo_width_x   $::macro_halo \
    -halo_width_y   $::macro_halo_rows
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Scan pins stand in pairs, one pair per chain: chains 0 to 7 at the centres
# of eight slices of the south edge, the register-clock chain beside chain 0.
proc place_scan_pins {core_left core_width} {
  set slice [expr {$core_width / $::scan_chains(clk_core)}]
  set pin_size [list 0.024 0.240]
  for {set i 0} {$i < $::scan_chains(clk_core) + $::scan_chains(clk_reg)} {incr i} {
    if {$i < $::scan_chains(clk_core)} {
      set centre [expr {$core_left + ($i + 0.5) * $slice}]
    } else {
      set centre [expr {$core_left + 0.25 * $slice}]
    }
    place_pin -pin_name "$::scan_in_port\[$i\]"  -layer $::pin_layer_vertical -pin_size $pin_size \
      -location [list [expr {$centre - 0.48}] 0] -force_to_die_boundary
    place_pin -pin_name "$::scan_out_port\[$i\]" -layer $::pin_layer_vertical -pin_size $pin_size \
      -location [list [expr {$centre + 0.48}] 0] -force_to_die_boundary
  }
}

# The other ports by edge, each edge in its region (left:10-20, top:*), at
# the given least spacing in tracks
proc place_edge_pins {west east north min_tracks} {
  set_io_pin_constraint -pin_names [get_ports $::edge_ports(west)]  -region $west
  set_io_pin_constraint -pin_names [get_ports $::edge_ports(east)]  -region $east
  set_io_pin_constraint -pin_names [get_ports $::edge_ports(north)] -region $north
  set_io_pin_constraint -pin_names [get_ports $::edge_ports(south)] -region bottom:*

  place_pins \
    -hor_layers $::pin_layer_horizontal \
    -ver_layers $::pin_layer_vertical \
    -corner_avoidance $::core_margin \
    -min_distance $min_tracks -min_distance_in_tracks
}
