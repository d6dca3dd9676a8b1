# ----------------------------------------------------------------------------
# metal_round1.tcl  Revision B patch built from spare gates
# ----------------------------------------------------------------------------

source flow/stage.tcl
source eco/metal_settings.tcl
set started [clock milliseconds]

# ----------------------------------------------------------------------------
# Design at the sign-off corners
# ----------------------------------------------------------------------------

# A patch of spare gates repairs nothing and leaves the cell choice unset
set round_period  $eco_core_period
set round_repairs 0
source eco/round_open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Figures of a patch point
# ----------------------------------------------------------------------------

# Worst slack over the point's register data pins, in ps
proc point_slack {point delay corner} {
  set pins {}
  foreach register $::patch($point,registers) {
    lappend pins [get_pins $register/D]
  }
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -endpoint_path_count 1 -group_path_count 100] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "metal round: no $delay path to the registers of $point at $corner"
  }
  return $worst
}

proc point_figures {point} {
  return [list [point_slack $point max slow] [point_slack $point min slow] \
               [point_slack $point max fast] [point_slack $point min fast]]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $::dbu}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

foreach point $patch_points {
  set before($point) [point_figures $point]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

global_route -start_incremental

# Each spare leaves its tie nets, and every pin that a point rewires takes a
# patch net. The tie nets, the nets that lose or gain a pin and the new nets
# are rerouted.
set touched {}
set spares_used {}
foreach point $patch_points {
  foreach gate $patch($point,gates) {
    lassign $gate name inputs output
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal round: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $inputs {
      set iterm [$inst findITerm $pin]
      set tie_net [$iterm getNet]
      if {$tie_net eq "NULL" || ![string match spare_* [$tie_net getName]]} {
        error "metal round: $name/$pin is not on a tie net"
      }
      $tie_net setDoNotTouch 0
      odb::dbITerm_disconnect $iterm
      $tie_net setDoNotTouch 1
      set net [find_net $net_name]
      odb::dbITerm_connect $iterm $net
      foreach changed [list $tie_net $net] {
        if {$changed ni $touched} {
          lappend touched $changed
        }
      }
    }
    set iterm [$inst findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
      error "metal round: $name/Y is not open"
    }
    set net [find_net $output]
    odb::dbITerm_connect $iterm $net
    if {$net ni $touched} {
      lappend touched $net
    }
    $inst setDoNotTouch 1
    lappend spares_used [list $point $name]
  }
  foreach move $patch($point,moves) {
    lassign $move name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal round: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    odb::dbITerm_disconnect $iterm
    set net [find_net $net_name]
    odb::dbITerm_connect $iterm $net
    foreach changed [list $old_net $net] {
      if {$changed ni $touched} {
        lappend touched $changed
      }
    }
  }
}

foreach net $touched {
  set length_before([$net getName]) [net_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal round: [llength $spares_used] spares used, [llength $touched] nets rerouted"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $round_dir/route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# The frozen check's own failing case removes one filler here
if {[info exists metal_case_remove_filler]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      puts "metal round: case removes filler [$inst getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
}

check_placement -verbose
drt::check_drc -output_file $round_dir/drc.rpt
set markers [count_markers $round_dir/drc.rpt]

# ----------------------------------------------------------------------------
# Round database and views
# ----------------------------------------------------------------------------

write_db      $round_dir/weidenbach_cmp.odb
write_def     $round_dir/weidenbach_cmp.def
write_verilog -remove_cells $fill_masters $round_dir/weidenbach_cmp.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $round_dir/weidenbach_cmp.spef
read_spef     $round_dir/weidenbach_cmp.spef

foreach point $patch_points {
  set after($point) [point_figures $point]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# A spare's distance is taken, centre to centre, to the nearest base cell
# on any of its nets
set channel [open $round_dir/changes.rpt w]
puts $channel [format "%-10s %-16s %-8s %9s  %s" point spare master distance nets]
foreach entry $spares_used {
  lassign $entry point name
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  set nearest {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match spare_* [$net getName]]} {
      continue
    }
    lappend nets [$net getName]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string match spare_* [$cell getName]]} {
        continue
      }
      lassign [inst_centre $cell] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq {}} {
    set nearest 0.0
  }
  regexp {spare_m(\d+)_} $name -> module
  puts $channel [format "%-10s %-16s %-8s %8.2fu  %s" $point $name [[$inst getMaster] getName] $nearest [join [lsort -unique $nets] " "]]
}
puts $channel ""
puts $channel [format "%-34s %10s %10s %10s" net before after added]
set total_added 0.0
foreach net $touched {
  set name [$net getName]
  set now [net_length $net]
  set added [expr {$now - $length_before($name)}]
  set total_added [expr {$total_added + $added}]
  puts $channel [format "%-34s %9.2fu %9.2fu %9.2fu" $name $length_before($name) $now $added]
}
puts $channel [format "%-34s %10s %10s %9.2fu" "total" "" "" $total_added]
puts $channel ""
puts $channel [format "%-10s %-18s %10s %10s" point figure before after]
foreach point $patch_points {
  foreach figure {"setup at SS (ps)" "hold at SS (ps)" "setup at FF (ps)" "hold at FF (ps)"} \
      old $before($point) new $after($point) {
    puts $channel [format "%-10s %-18s %10.1f %10.1f" $point $figure $old $new]
  }
}
puts $channel ""
puts $channel [format "%-34s %10d" "spares used" [llength $spares_used]]
puts $channel [format "%-34s %10d" "nets rerouted" [llength $touched]]
puts $channel [format "%-34s %10d" "rule markers" $markers]
puts $channel [format "%-34s %10.1f" "run time (s)" $seconds]
close $channel
puts [read [open $round_dir/changes.rpt]]
if {$markers > 0} {
  error "metal round: $markers rule markers after routing"
}
