# ----------------------------------------------------------------------------
# spare.tcl  Spare-cell modules on the routed base
# ----------------------------------------------------------------------------

source flow/stage.tcl
source $spare_settings

set spare_dir $::env(SPARE_DIR)
file mkdir $spare_dir
file delete -force {*}[glob -nocomplain $spare_dir/*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/6_final.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
run_hook constraints
read_spef $flow_dir/6_final.spef

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc slack_figures {} {
  set figures {}
  foreach {corner side} {slow max fast min slow min} {
    lappend figures [lindex [scene_slack $corner $side] 0]
  }
  return $figures
}
set before [slack_figures]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Row pieces and the spans that cells, macros and hard blockages take,
# both keyed by the row's y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_step  [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set width [expr {[$row getSiteCount] * [[$row getSite] getWidth]}]
  lappend pieces($y) [list $x [expr {$x + $width}] [$row getOrient]]
  set taken($y) {}
}
set row_ys [lsort -integer [array names pieces]]

set row_base [lindex $row_ys 0]
proc take_span {x1 y1 x2 y2} {
  set first [expr {$::row_base + (($y1 - $::row_base) / $::row_height - 1) * $::row_height}]
  for {set y $first} {$y < $y2} {incr y $::row_height} {
    if {[info exists ::taken($y)] && $y + $::row_height > $y1} {
      lappend ::taken($y) [list $x1 $x2]
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest legal origin for a cell of the given width in one row piece, or
# an empty list
proc nearest_site {y piece width target_x} {
  lassign $piece start end
  set best {}
  set cursor $start
  set spans [lsort -integer -index 0 $::taken($y)]
  lappend spans [list $end $end]
  foreach span $spans {
    lassign $span span_start span_end
    set gap_end [expr {min($span_start, $end)}]
    if {$gap_end - $cursor >= $width} {
      set site [expr {round(double($target_x - $width / 2 - $start) / $::site_step)}]
      set x [expr {$start + $site * $::site_step}]
      set first [expr {$start + int(ceil(double($cursor - $start) / $::site_step)) * $::site_step}]
      set last  [expr {$start + int(floor(double($gap_end - $width - $start) / $::site_step)) * $::site_step}]
      set x [expr {max($first, min($last, $x))}]
      if {$x >= $first && $x <= $last} {
        set cost [expr {abs($x + $width / 2 - $target_x)}]
        if {$best eq {} || $cost < [lindex $best 1]} {
          set best [list $x $cost]
        }
      }
    }
    set cursor [expr {max($cursor, $span_end)}]
    if {$cursor >= $end} {
      break
    }
  }
  return $best
}

# Free site nearest to the point within the radius, as {x y orient}
proc place_near {width point_x point_y radius} {
  set best {}
  set best_cost {}
  foreach y $::row_ys {
    set dy [expr {$y + $::row_height / 2 - $point_y}]
    if {abs($dy) > $radius} {
      continue
    }
    foreach piece $::pieces($y) {
      set site [nearest_site $y $piece $width $point_x]
      if {$site eq {}} {
        continue
      }
      lassign $site x dx
      set cost [expr {hypot($dx, $dy)}]
      if {$cost <= $radius && ($best_cost eq {} || $cost < $best_cost)} {
        set best [list $x $y [lindex $piece 2]]
        set best_cost $cost
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts  {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc point_is_free {x y} {
  set core $::core
  if {$x < [$core xMin] + $::clearance || $x > [$core xMax] - $::clearance ||
      $y < [$core yMin] + $::clearance || $y > [$core yMax] - $::clearance} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $::clearance && $x < $x2 + $::clearance &&
        $y > $y1 - $::clearance && $y < $y2 + $::clearance} {
      return 0
    }
  }
  return 1
}

set points {}
for {set point_y [expr {round($spare_origin_y * $dbu)}]} {$point_y < [$core yMax]} {incr point_y [expr {round($spare_pitch_y * $dbu)}]} {
  for {set point_x [expr {round($spare_origin_x * $dbu)}]} {$point_x < [$core xMax]} {incr point_x [expr {round($spare_pitch_x * $dbu)}]} {
    if {[point_is_free $point_x $point_y]} {
      lappend points [list $point_x $point_y]
    }
  }
}
puts "spare: [llength $points] grid points outside the keep-out, macros and halos"

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

set tie_master [$db findMaster $spare_tie_master]
set radius     [expr {round($spare_radius * $dbu)}]
set list_file  [open $spare_dir/spares.txt w]
puts $list_file [format "%-24s %-22s %-6s %10s %10s" instance master module x y]
set module_count 0
set cell_count   0
set tie_count    0

foreach point $points {
  lassign $point point_x point_y
  set module [format "m%02d" $module_count]
  incr module_count

  set placed {}
  set kinds {}
  foreach {kind master_name} $spare_cells {
    lappend kinds $kind $master_name
  }
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    lappend kinds tie$tie $spare_tie_master
  }
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    set width  [$master getWidth]
    set site   [place_near $width $point_x $point_y $radius]
    if {$site eq {}} {
      error "spare: no free site for $kind of module $module within $spare_radius um of ($point_x, $point_y)"
    }
    lassign $site x y orient
    set inst [odb::dbInst_create $block $master ${spare_prefix}_${module}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::taken($y) [list $x [expr {$x + $width}]]
    lappend placed $inst
    puts $list_file [format "%-24s %-22s %-6s %10.3f %10.3f" [$inst getName] $master_name $module \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Each input goes to the nearer of the module's tie cells
  set ties [lrange $placed end-[expr {$spare_ties - 1}] end]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    odb::dbITerm_connect [$tie findITerm $spare_tie_output] $net
    lappend tie_nets $net
    incr tie_count
  }
  foreach inst [lrange $placed 0 end-$spare_ties] {
    incr cell_count
    lassign [$inst getLocation] x y
    set nearest 0
    set nearest_distance {}
    for {set tie 0} {$tie < $spare_ties} {incr tie} {
      lassign [[lindex $ties $tie] getLocation] tie_x tie_y
      set distance [expr {hypot($x - $tie_x, $y - $tie_y)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $tie
        set nearest_distance $distance
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        odb::dbITerm_connect $iterm [lindex $tie_nets $nearest]
      }
    }
  }

  # Connections first, since a dont_touch cell takes none
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
close $list_file
puts "spare: $module_count modules, $cell_count spare cells, $tie_count tie cells"

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------

global_connect
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $spare_dir/route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1
filler_placement $fill_masters
global_connect

check_placement -verbose
drt::check_drc -output_file $spare_dir/drc.rpt
set markers [count_markers $spare_dir/drc.rpt]

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

write_db      $spare_dir/$top_module.odb
write_def     $spare_dir/$top_module.def
write_verilog -remove_cells $fill_masters $spare_dir/$top_module.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $spare_dir/$top_module.spef
read_spef     $spare_dir/$top_module.spef
set after [slack_figures]

set channel [open $spare_dir/figures.rpt w]
puts $channel [format "%-28s %10s %10s" figure before after]
foreach name {"setup at slow (ps)" "hold at fast (ps)" "hold at slow (ps)"} old $before new $after {
  puts $channel [format "%-28s %10.1f %10.1f" $name $old $new]
}
puts $channel [format "%-28s %10d" modules $module_count]
puts $channel [format "%-28s %10d" "spare cells" $cell_count]
puts $channel [format "%-28s %10d" "tie cells" $tie_count]
puts $channel [format "%-28s %10d" "rule markers" $markers]
close $channel
puts [read [open $spare_dir/figures.rpt]]
if {$markers > 0} {
  error "spare: $markers rule markers after routing"
}
