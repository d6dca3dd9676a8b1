# ----------------------------------------------------------------------------
# floorplan_check.tcl  Outline, keep-out and tap-rule stops
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $flow_dir/2_1_trimmed.odb
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $outline_aspect - 1.0) > $aspect_tolerance} {
  error [format "floorplan check: die %.2f x %.2f um is %.4f:1, off %.1f:1 by more than %.1f %%" \
    $die_width $die_height $aspect $outline_aspect [expr {100.0 * $aspect_tolerance}]]
}
puts [format "floorplan check: die %.3f x %.3f um, %.1f um2, %.4f:1" \
  $die_width $die_height [expr {$die_width * $die_height}] $aspect]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x1 [expr {$keepout_x_share * $die_width - $keepout_size / 2.0}]
set keepout_y1 [expr {$keepout_y_share * $die_height - $keepout_size / 2.0}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] \
      [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo_rows}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo_rows}]]
  }
}

# The table row must clear the keep-out by more than its halo, since rows
# between them would be too short for taps and the row is cut there
set table_east 0.0
foreach macro $macros {
  lassign $macro name master x1 y1 x2 y2
  if {$x1 < $keepout_x2 && $keepout_x1 < $x2 && $y1 < $keepout_y2 && $keepout_y1 < $y2} {
    error "floorplan check: $name or its halo meets the keep-out"
  }
  if {$master eq $table_master} {
    set table_east [expr {max($table_east, $x2)}]
  }
}
set clearance [expr {$keepout_x1 - $table_east}]
if {$clearance < $keepout_clearance} {
  error [format "floorplan check: the table row's halo ends %.3f um west of the keep-out, under %.2f um" \
    $clearance $keepout_clearance]
}
puts [format "floorplan check: keep-out at %.3f to %.3f um, table halo %.3f um west of it" \
  $keepout_x1 $keepout_x2 $clearance]

# ----------------------------------------------------------------------------
# Channels and rows
# ----------------------------------------------------------------------------

# Neighbouring tables, and neighbouring plane columns, either leave less
# than a site between their halos or a channel that holds the tap rule
foreach master [list $table_master $plane_master] {
  set columns {}
  foreach macro $macros {
    lassign $macro name kind x1 y1 x2 y2
    if {$kind eq $master} {
      dict set columns [format %.3f $x1] [list $name $x1 $x2]
    }
  }
  set previous {}
  foreach key [lsort -real [dict keys $columns]] {
    lassign [dict get $columns $key] name x1 x2
    if {$previous ne ""} {
      lassign $previous west_name west_x2
      set width [expr {$x1 - $west_x2}]
      if {$width >= $site_width && $width < $min_row_width - 1e-6} {
        error [format "floorplan check: channel between %s and %s has %.3f um of rows, under the tap rule's %.1f um" \
          $west_name $name $width $min_row_width]
      }
      if {$width >= $site_width} {
        puts [format "floorplan check: channel %s to %s, %.3f um of rows" $west_name $name $width]
      }
    }
    set previous [list $name $x2]
  }
}

set short_rows 0
foreach row [$block getRows] {
  set width [microns [expr {[$row getSiteCount] * [[$row getSite] getWidth]}]]
  if {$width < $min_row_width - 1e-6} {
    puts [format "floorplan check: row %s is %.3f um wide" [$row getName] $width]
    incr short_rows
  }
}
if {$short_rows > 0} {
  error "floorplan check: $short_rows row pieces under the tap rule's $min_row_width um"
}
puts "floorplan check: [llength [$block getRows]] rows, none under the tap rule"

write_db $flow_dir/2_floorplan.odb
