# ----------------------------------------------------------------------------
# band_density.tcl  Cells and density of each floorplan band
# ----------------------------------------------------------------------------

# Runs in the router on a placed database (BAND_DB) of the portrait
# derivative and writes BAND_REPORT. The bands are found from the macros,
# the keep-out and the core: the table channels, the pixel band above the
# tables, the lane band, the plane channel and the flush band. Each gets its
# size, its row area, the cells whose centres stand in it by unit, and its
# density (cell area over row area).
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(BAND_DB)

set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Macros, keep-out and core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2

set tables {}
set planes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {$master eq $table_master} {
    lappend tables $rect
  } elseif {$master eq $plane_master} {
    lappend planes $rect
  }
}
if {[llength $tables] != 4 || [llength $planes] != 8} {
  error "band density: expected 4 tables and 8 planes, found [llength $tables] and [llength $planes]"
}

proc extent {rects index reduce} {
  set values {}
  foreach rect $rects {
    lappend values [lindex $rect $index]
  }
  return [tcl::mathfunc::$reduce {*}$values]
}

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {$keepout eq ""} {
  error "band density: no keep-out obstruction"
}

set tables_east  [extent $tables 2 max]
set tables_top   [extent $tables 3 max]
set planes_west  [extent $planes 0 min]
set planes_east  [extent $planes 2 max]
set planes_south [extent $planes 1 min]
set planes_north [extent $planes 3 max]
set west_column_east {}
set east_column_west {}
foreach rect $planes {
  if {[lindex $rect 0] == $planes_west} {
    set west_column_east [lindex $rect 2]
  } else {
    set east_column_west [lindex $rect 0]
  }
}
set table_channels {}
foreach rect $tables {
  if {[lindex $rect 0] > $core_x1 + 0.01} {
    continue
  }
  # The channel of a pair lies east of its mirrored table
  set y1 [lindex $rect 1]
  set y2 [lindex $rect 3]
  foreach other $tables {
    if {[lindex $other 1] == $y1 && [lindex $other 0] > $core_x1 + 0.01} {
      lappend table_channels [list [lindex $rect 2] $y1 [lindex $other 0] $y2]
    }
  }
}
set table_channels [lsort -real -index 1 $table_channels]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

set h $macro_halo
set v $macro_halo_rows
set bands {}
set index 0
foreach channel $table_channels {
  lassign $channel x1 y1 x2 y2
  lappend bands [list "table channel [expr {$index == 0 ? {south} : {north}}]" \
    [list [expr {$x1 + $h}] [expr {$y1 - $v}] [expr {$x2 - $h}] [expr {$y2 + $v}]]]
  incr index
}
lappend bands [list "pixel band" [list $core_x1 [expr {$tables_top + $v}] [expr {$tables_east + $h}] $core_y2]]
if {$planes_north >= $core_y2 - 2.0} {
  set lane_y1 [expr {$planes_south - $v}]
  set lane_y2 $core_y2
  set flush_box [list [expr {$tables_east + $h}] $core_y1 $core_x2 [expr {$planes_south - $v}]]
} else {
  set lane_y1 $core_y1
  set lane_y2 [expr {$planes_north + $v}]
  set flush_box [list [expr {$tables_east + $h}] [expr {$planes_north + $v}] $core_x2 $core_y2]
}
lappend bands [list "lane band" [list [expr {$tables_east + $h}] $lane_y1 [expr {$planes_west - $h}] $lane_y2]]
lappend bands [list "plane channel" [list [expr {$west_column_east + $h}] $lane_y1 [expr {$east_column_west - $h}] $lane_y2]]
lappend bands [list "flush band" $flush_box]

# ----------------------------------------------------------------------------
# Rows and cells
# ----------------------------------------------------------------------------

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

proc row_area {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set area [expr {$area + [overlap $x1 $x2 [um [$rbox xMin]] [um [$rbox xMax]]] *
                            [overlap $y1 $y2 [um [$rbox yMin]] [um [$rbox yMax]]]}]
  }
  return $area
}

proc unit_of {name} {
  if {[regexp {^(g_lane|u_tint|u_decoder|u_planes|u_flush|u_regs|u_core_cmd)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(TAP|PHY)} $name]} {
    return taps
  }
  return other
}

set units {g_lane u_tint u_decoder u_planes u_flush u_regs u_core_cmd other}
set report [open $::env(BAND_REPORT) w]
puts $report [format "%-20s %-27s %7s %7s %8s %8s %7s  %s" band "box (um)" width height "rows um2" "cells um2" density "cells by unit"]
foreach band $bands {
  lassign $band name box
  lassign $box x1 y1 x2 y2
  foreach unit $units {
    set count($unit) 0
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set ibox [$inst getBBox]
    set cx [um [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
    set cy [um [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
    if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count([unit_of [$inst getName]])
  }
  set rows [row_area $box]
  set parts {}
  foreach unit $units {
    if {$count($unit) > 0} {
      lappend parts "$unit $count($unit)"
    }
  }
  puts $report [format "%-20s %-27s %7.2f %7.2f %8.0f %8.0f %6.1f%%  %s" $name \
    [format "%.1f,%.1f-%.1f,%.1f" $x1 $y1 $x2 $y2] [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
    $rows $cell_area [expr {$rows > 0 ? 100.0 * $cell_area / $rows : 0.0}] [join $parts {, }]]
}
close $report
puts [read [open $::env(BAND_REPORT)]]
