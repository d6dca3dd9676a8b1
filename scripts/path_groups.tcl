# ----------------------------------------------------------------------------
# path_groups.tcl  Worst setup path of each path group at SS
# ----------------------------------------------------------------------------

# Runs in OpenROAD on the final DEF with sign-off's slow-corner parasitics,
# so that each path is timed as sign-off times it.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(PATH_SPEF)

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {$keepout eq ""} {
  error "path groups: no keep-out obstruction in the layout"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Name, start pins and end pins, each a pattern on the full pin name
set groups {
  {"Lane multiply, difference to product"   {^g_lane\[\d\]\.u_lane\.g_blend\.difference5.*/CLK$}   {^g_lane\[\d\]\.u_lane\.g_blend\.scaled_(high|low)6.*/D$}}
  {"Plane read data to lanes"               {^u_planes\..*u_macro/rdata_out}                       {^g_lane\[\d\]\..*/D$}}
  {"Tint fan-out to the eight lanes"        {^u_tint\.g_pair.*/CLK$}                               {^g_lane\[\d\]\..*/D$}}
  {"Opacity and mode copies to the lanes"   {^u_decoder\.g_lane\[\d\]\.lane_(opacity|mode).*/CLK$} {^g_lane\[\d\]\..*/D$}}
  {"Opacity fan-out to the multipliers"     {^g_lane\[\d\]\.u_lane\.g_blend\.opacity5.*/CLK$}      {^g_lane\[\d\]\..*/D$}}
  {"Mode fan-out to the blend"              {^g_lane\[\d\]\.u_lane\.g_blend\.mode4.*/CLK$}         {^g_lane\[\d\]\..*/D$}}
  {"Lane result to plane write"             {^g_lane\[\d\]\..*/CLK$}                               {^u_planes\..*u_macro/(wdata|wmask|wen|waddr)}}
  {"Plane read data to tile buffer"         {^u_planes\..*u_macro/rdata_out}                       {^u_flush\..*/D$}}
  {"Flush read address to planes"           {^u_flush\..*/CLK$}                                    {^u_planes\..*u_macro/(raddr|ren)}}
}

proc matching_pins {pattern} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Middle of the instance, or the port's pin, that a path point names
proc point_location {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $escaped]
  if {$inst eq "NULL"} {
    set inst [$block findInst [file dirname $escaped]]
  }
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "path groups: no instance or port $name"
    }
    set box [$bterm getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Whether the straight run between two points crosses the keep-out
proc crosses_keepout {from to} {
  lassign $::keepout x1 y1 x2 y2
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

set channel [open $::env(PATH_REPORT) w]
puts $channel [format "%-38s %8s %6s %-15s %-15s %8s %s" group slack stages start end distance keepout]
foreach group $groups {
  lassign $group name from_pattern to_pattern
  set from_pins [matching_pins $from_pattern]
  set to_pins   [matching_pins $to_pattern]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    error "path groups: $name matches no pins"
  }
  with_output_to_variable text [list report_checks -from $from_pins -to $to_pins \
    -path_delay max -group_path_count 1 -digits 1]
  if {![regexp {Startpoint: (\S+)} $text -> start_name] || ![regexp {Endpoint: (\S+)} $text -> end_name] ||
      ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    error "path groups: $name has no timed path"
  }

  # Stages: the driver lines between the launch clock pin and the endpoint
  set data [lindex [regexp -inline {(?s)/(?:CLK|rclk|clk) \([^\n]*\n(.*?)data arrival time} $text] 1]
  if {$data eq ""} {
    regexp {(?s)external delay[^\n]*\n(.*?)data arrival time} $text -> data
  }
  set stages [expr {[llength [regexp -all -inline -line {^.*\s[\^v]\s\S+.*$} $data]] - 1}]

  set start [point_location $start_name]
  set end   [point_location $end_name]
  set distance [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  puts $channel [format "%-38s %8.1f %6d %-15s %-15s %8.1f %s" $name $slack $stages \
    [format "%.1f,%.1f" {*}$start] [format "%.1f,%.1f" {*}$end] $distance \
    [expr {[crosses_keepout $start $end] ? "crossed" : "clear"}]]
  puts $channel "    $start_name -> $end_name"
}
close $channel
