# ----------------------------------------------------------------------------
# grade_round1.tcl  Grade round 1, drive of the lanes' launch flops
# ----------------------------------------------------------------------------

source eco/grade_open.tcl

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Launch flops
# ----------------------------------------------------------------------------

# A lane register that feeds a multiplier's partial products drives 5 to 22
# loads from an x1 flop, which takes up to 45 ps more than an unloaded one.
# Each such flop that launches a path under the margin is tried at the
# larger drives of its own threshold voltage, and keeps the best one if
# that gains enough.
set launch_flops {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $grade_setup_margin] {
  set inst [get_cells -of_objects [get_property $path_end startpoint]]
  if {[string match SDFH* [get_property $inst ref_name]]} {
    dict set launch_flops [get_full_name $inst] 1
  }
}

set upsized 0
set upsized_flops {}
foreach name [dict keys $launch_flops] {
  set inst   [get_cells $name]
  set output [get_pins $name/QN]
  set loads  [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
  if {$loads < $launch_min_fanout} {
    continue
  }
  set master [get_property $inst ref_name]
  regexp {^SDFHx\d(_.*)$} $master -> flavour
  set best_master $master
  set best_slack  [get_property $output slack_max]
  set start_slack $best_slack
  foreach size $launch_sizes {
    replace_cell $inst $size$flavour
    set slack [get_property $output slack_max]
    if {$slack > $best_slack} {
      set best_master $size$flavour
      set best_slack  $slack
    }
  }
  if {$best_slack - $start_slack < $launch_min_gain} {
    set best_master $master
  }
  replace_cell $inst $best_master
  if {$best_master ne $master} {
    lappend upsized_flops $name
    incr upsized
    puts [format "eco: %-60s %3d loads  %s to %s  %+6.1f to %+6.1f ps" \
      $name $loads $master $best_master $start_slack $best_slack]
  }
}
puts "eco: [dict size $launch_flops] launch flops under the margin, $upsized upsized"

# ----------------------------------------------------------------------------
# Hold at the upsized flops' loads
# ----------------------------------------------------------------------------

# A stronger flop reaches its loads sooner. Most are partial products, far
# from hold, but a scan link that follows the flop directly can fall under
# the margin: it gets a hold cell in front of its load pin.
set hold_cells_added 0
foreach name $upsized_flops {
  set net [get_nets -of_objects [get_pins $name/QN]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slack [get_property $pin slack_min]
    if {$slack < $launch_hold_margin} {
      insert_buffer -buffer_cell $launch_hold_cell -load_pins $pin -buffer_name grade_hold
      incr hold_cells_added
      puts [format "eco: hold cell before %s, %+5.1f ps" [get_full_name $pin] $slack]
    }
  }
}
puts "eco: $hold_cells_added hold cells at the loads of upsized flops"
repair_timing -hold -hold_margin $grade_hold_margin

source eco/grade_close.tcl
