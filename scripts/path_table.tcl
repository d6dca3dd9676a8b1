# ----------------------------------------------------------------------------
# path_table.tcl  Worst path of each group, with its reach and keep-out
# ----------------------------------------------------------------------------

# The keep-out's box in microns, from the layout's obstructions
proc keepout_of {block label} {
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  if {$keepout eq ""} {
    error "$label: no keep-out obstruction in the layout"
  }
  return $keepout
}

proc matching_pins {pattern} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  foreach port [get_ports *] {
    if {[regexp $pattern [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

# Middle of the instance, or the port's pin, that a path point names
proc point_location {name label} {
  set block [ord::get_db_block]
  set inst "NULL"
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach part [list $candidate [file dirname $candidate]] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $part]
      }
    }
  }
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$label: no instance or port $name"
    }
    set box [$bterm getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Whether the straight run between two points crosses the keep-out
proc crosses_keepout {keepout from to} {
  lassign $keepout x1 y1 x2 y2
  lassign $from ax ay
  lassign $to bx by
  for {set step 0} {$step <= 100} {incr step} {
    set x [expr {$ax + ($bx - $ax) * $step / 100.0}]
    set y [expr {$ay + ($by - $ay) * $step / 100.0}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# One line per group, {name start_pattern end_pattern}, each pattern on the
# full pin name: slack, stages, ends, their distance and whether the run
# between them crosses the keep-out
proc write_path_table {path groups label} {
  set keepout [keepout_of [ord::get_db_block] $label]
  set channel [open $path w]
  puts $channel [format "%-38s %8s %6s %-15s %-15s %8s %s" group slack stages start end distance keepout]
  foreach group $groups {
    lassign $group name from_pattern to_pattern
    set from_pins [matching_pins $from_pattern]
    set to_pins   [matching_pins $to_pattern]
    if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
      error "$label: $name matches no pins"
    }
    with_output_to_variable text [list report_checks -from $from_pins -to $to_pins \
      -path_delay max -group_path_count 1 -digits 1]
    if {![regexp {Startpoint: (\S+)} $text -> start_name] || ![regexp {Endpoint: (\S+)} $text -> end_name] ||
        ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
      error "$label: $name has no timed path"
    }

    # Stages: the driver lines between the launch clock pin and the endpoint
    set data [lindex [regexp -inline {(?s)/(?:CLK|rclk|clk) \([^\n]*\n(.*?)data arrival time} $text] 1]
    if {$data eq ""} {
      regexp {(?s)external delay[^\n]*\n(.*?)data arrival time} $text -> data
    }
    set stages [expr {[llength [regexp -all -inline -line {^.*\s[\^v]\s\S+.*$} $data]] - 1}]

    set start [point_location $start_name $label]
    set end   [point_location $end_name $label]
    set distance [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    puts $channel [format "%-38s %8.1f %6d %-15s %-15s %8.1f %s" $name $slack $stages \
      [format "%.1f,%.1f" {*}$start] [format "%.1f,%.1f" {*}$end] $distance \
      [expr {[crosses_keepout $keepout $start $end] ? "crossed" : "clear"}]]
    puts $channel "    $start_name -> $end_name"
  }
  close $channel
}
