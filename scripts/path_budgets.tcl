# ----------------------------------------------------------------------------
# path_budgets.tcl  Worst setup path of each budgeted path group at SS
# ----------------------------------------------------------------------------

# Runs in the router on a layout database, with placement parasitics (or the
# SPEF that PATH_SPEF names), at the clk_core period of CORE_PERIOD, so that
# an arrangement is judged on the paths that it stretches: the flush reads
# of each plane, the read data of each tint table, and the signals that
# cross the table column. PATH_DB names the database and PATH_REPORT the
# report; flow/settings.tcl gives the libraries (and FLOW_SETTINGS a
# derivative's settings).
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
source $platform_dir/setRC.tcl
if {[info exists ::env(PATH_SPEF)]} {
  set parasitics [list read_spef $::env(PATH_SPEF)]
  set ::clock_tree_built 1
} else {
  set parasitics {estimate_parasitics -placement}
}
eval $parasitics
read_sdc constraints/func.sdc
run_hook constraints
eval $parasitics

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
  error "path budgets: no keep-out obstruction in the layout"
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
  {"Lane result to plane write"             {^g_lane\[\d\]\..*/CLK$}                               {^u_planes\..*u_macro/(wdata|wmask|wen|waddr)}}
  {"Flush read address to planes"           {^u_flush\..*/CLK$}                                    {^u_planes\..*u_macro/(raddr|ren)}}
  {"Pixel input to the decoder"             {^pix_}                                                {^u_decoder\..*/D$}}
  {"Decoder to table address"               {^u_decoder\..*/CLK$}                                  {^u_tint\..*u_macro/(addr_in|ce_in)}}
}
for {set plane 0} {$plane < 8} {incr plane} {
  lappend groups [list "Plane $plane read data to tile buffer" "^u_planes\\.g_plane\\\[$plane\\\]\\..*u_macro/rdata_out" {^u_flush\..*/D$}]
}
for {set table 0} {$table < 4} {incr table} {
  lappend groups [list "Table $table read data" "^u_tint\\.g_table\\\[$table\\\]\\..*u_macro/rd_out" {/D$}]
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
proc point_location {name} {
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
      error "path budgets: no instance or port $name"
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
    error "path budgets: $name matches no pins"
  }
  with_output_to_variable text [list report_checks -from $from_pins -to $to_pins \
    -path_delay max -group_path_count 1 -digits 1]
  if {![regexp {Startpoint: (\S+)} $text -> start_name] || ![regexp {Endpoint: (\S+)} $text -> end_name] ||
      ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    error "path budgets: $name has no timed path"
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
