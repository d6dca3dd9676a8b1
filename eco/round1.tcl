# ----------------------------------------------------------------------------
# round1.tcl  ECO round 1, timing repair at 1.0 GHz
# ----------------------------------------------------------------------------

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

if {[needs_repair $before]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_remap
  repair_timing -hold  -hold_margin  $eco_hold_margin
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
  puts "eco round 1: no violation at 1.000 ns, nothing changed"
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

set after [eco_violations]
write_figures $round_dir/after.rpt $after
write_changes $round_dir/changes.rpt $snapshot $markers
