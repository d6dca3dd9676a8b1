# ----------------------------------------------------------------------------
# repair.tcl  Repair round of a new layout's routed database
# ----------------------------------------------------------------------------

# The round starts from the spare stage's database of a layout made anew at
# 1.000 ns (the portrait derivative, revision C), repairs what remains with
# the margins of the block's ECO rounds and the layout's own setup margin,
# and writes its final layout. It adds no flop and changes no function.

source flow/stage.tcl
source eco/repair.tcl

# ----------------------------------------------------------------------------
# Design at the sign-off corners
# ----------------------------------------------------------------------------

set round_period  $eco_core_period
set round_repairs 1
source eco/round_open.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

freeze_fixed_cells
set before [eco_violations]
write_figures $round_dir/before.rpt $before
set snapshot [placement_snapshot]

# A layout may keep a hold margin of its own on the paths from its input
# ports (repair_port_hold_margin). Their budgets count from a reference
# register that sign-off picks apart from the router's, which can read such
# a path a few picoseconds early. Each port buffer short of the margin at FF
# is then swapped for the next larger hold cell.
proc port_hold_slack {port} {
  set paths [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc short_ports {margin} {
  set short {}
  foreach port [all_inputs -no_clocks] {
    if {[port_hold_slack $port] < $margin} {
      lappend short $port
    }
  }
  return $short
}

proc repair_port_hold {margin} {
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  foreach port [short_ports $margin] {
    set buffer ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
      set buffer [$pin instance]
    }
    set name [get_full_name $buffer]
    while {[port_hold_slack $port] < $margin} {
      set index [lsearch $hold_cells [get_property $buffer ref_name]]
      if {$index < 0 || $index == [llength $hold_cells] - 1} {
        puts [format "repair round: %s stays %.1f ps short behind %s" [get_full_name $port] \
          [port_hold_slack $port] [get_property $buffer ref_name]]
        break
      }
      replace_cell $buffer [lindex $hold_cells [expr {$index + 1}]]
      puts [format "repair round: %s buffer %s now %s, hold %.1f ps" [get_full_name $port] $name \
        [lindex $hold_cells [expr {$index + 1}]] [port_hold_slack $port]]
    }
  }
}

set hold_short 0
if {[info exists repair_port_hold_margin]} {
  set hold_short [expr {[llength [short_ports $repair_port_hold_margin]] > 0}]
}

if {[needs_repair $before] || $hold_short} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -skip_remap
  repair_timing -hold  -hold_margin  $eco_hold_margin
  if {[info exists repair_port_hold_margin]} {
    repair_port_hold $repair_port_hold_margin
  }
  legalize_changed $snapshot
  reroute_changed $snapshot
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc           $round_dir/route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  filler_placement $fill_masters
  global_connect
} else {
  puts "repair round: no violation at 1.000 ns, nothing changed"
}

check_placement -verbose
drt::check_drc -output_file $round_dir/drc.rpt
set markers [count_markers $round_dir/drc.rpt]

# ----------------------------------------------------------------------------
# Round database and views
# ----------------------------------------------------------------------------

write_db      $round_dir/$top_module.odb
write_def     $round_dir/$top_module.def
write_verilog -remove_cells $fill_masters $round_dir/$top_module.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $round_dir/$top_module.spef
read_spef     $round_dir/$top_module.spef

set after [eco_violations]
write_figures $round_dir/after.rpt $after
write_changes $round_dir/changes.rpt $snapshot $markers
