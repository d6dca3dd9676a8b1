# ----------------------------------------------------------------------------
# path_causes.tcl  What limits each failing path group at one corner
# ----------------------------------------------------------------------------

# Runs in the layout tool on a routed database with sign-off's parasitics of
# one corner and the func constraints at CORE_PERIOD. Every endpoint under
# PATH_SLACK (ps) is grouped by the register names of its worst path, lane
# and bit numbers left out. For the worst path of each group the report
# gives the figures that tell a cause apart: the launch clock-to-output and
# its fan-out, the cell and wire delay of the data path, its largest
# fan-out, its cells by threshold voltage, the full adders and majority gates
# on it, and the clock arrivals at launch and capture.
#
# Settings: PATH_DB, PATH_SPEF, PATH_CORNER (SS, TT or FF), PATH_SIDE (max
# or min), PATH_SLACK, PATH_REPORT, CORE_PERIOD.

source flow/session.tcl

read_libraries $::env(PATH_CORNER)
read_db $::env(PATH_DB)
read_signoff_constraints constraints/func.sdc $::env(PATH_SPEF) -no_hook

set side      $::env(PATH_SIDE)
set slack_max $::env(PATH_SLACK)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Times come in the library's unit (ps) from these calls
proc ps {value} {
  return [format %.1f $value]
}

proc group_key {start end} {
  regsub -all {\[[0-9]+\]} "$start -> $end" {[]} key
  regsub -all {\$_[A-Z0-9_]+_} $key {} key
  return $key
}

proc pin_fanout {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
}

proc vt_of {master} {
  if {[string match *_75t_SL $master]} {
    return SL
  } elseif {[string match *_75t_R $master]} {
    return R
  } elseif {[string match *_75t_L $master]} {
    return L
  }
  return -
}

# Figures of one path end
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set stages 0
  set max_fanout 0
  set vts [dict create L 0 R 0 SL 0 - 0]
  set adders 0
  set clock_to_q 0.0
  set launch_fanout 0
  set previous_arrival ""
  set previous_pin ""
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set direction [get_property $pin direction]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$direction eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {$direction eq "output" && $index > 0} {
      incr stages
      set fanout [pin_fanout $pin]
      if {$fanout > $max_fanout} {
        set max_fanout $fanout
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      dict incr vts [vt_of $master]
      if {[regexp {^(FA|HA|MAJ)} $master]} {
        incr adders
      }
    }
    set previous_arrival $arrival
    incr index
  }
  # The path's own calls give seconds; the clock pin's arrival is in ps
  set start_pin [get_property [lindex $points 0] pin]
  set launch 0.0
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start_pin]]/CLK]
  if {$clock_pin ne ""} {
    set launch [get_property $clock_pin arrival_max_rise]
    set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $launch}]
    set launch_fanout [pin_fanout $start_pin]
  }
  set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  return [list stages $stages clock_to_q $clock_to_q launch_fanout $launch_fanout \
    cell $cell_delay wire $wire_delay max_fanout $max_fanout \
    vt_l [dict get $vts L] vt_r [dict get $vts R] vt_sl [dict get $vts SL] adders $adders \
    launch $launch capture $capture crpr $crpr]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay $side -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $slack_max]

set groups [dict create]
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set key   [group_key $start $end]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $path_end $start $end]
  }
  lassign [dict get $groups $key] count worst worst_end worst_start worst_finish
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_end $path_end
    set worst_start $start
    set worst_finish $end
  }
  dict set groups $key [list $count $worst $worst_end $worst_start $worst_finish]
}

# Worst group first
set order [lsort -real -index 1 [lmap key [dict keys $groups] {
  list $key [lindex [dict get $groups $key] 1]
}]]

set channel [open $::env(PATH_REPORT) w]
puts $channel "# path causes: corner $::env(PATH_CORNER), $side, period $::env(CORE_PERIOD) ps,\
  endpoints under $::env(PATH_SLACK) ps: [llength $path_ends]"
puts $channel "# group | endpoints | worst | stages | clk-q | launch fanout | cell | wire |\
  max fanout | L R SL | FA/HA/MAJ | launch clock | capture clock | crpr"
foreach item $order {
  set key [lindex $item 0]
  lassign [dict get $groups $key] count worst path_end start end
  set f [path_figures $path_end]
  puts $channel [format "%s | %d | %s | %d | %s | %d | %s | %s | %d | %d %d %d | %d | %s | %s | %s" \
    $key $count [ps $worst] [dict get $f stages] [ps [dict get $f clock_to_q]] \
    [dict get $f launch_fanout] [ps [dict get $f cell]] [ps [dict get $f wire]] \
    [dict get $f max_fanout] [dict get $f vt_l] [dict get $f vt_r] [dict get $f vt_sl] \
    [dict get $f adders] [ps [dict get $f launch]] [ps [dict get $f capture]] [ps [dict get $f crpr]]]
  puts $channel "#   worst: $start -> $end"
}
close $channel
puts "path causes: [dict size $groups] groups written to $::env(PATH_REPORT)"
