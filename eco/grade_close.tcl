# ----------------------------------------------------------------------------
# grade_close.tcl  Legalizing, routing and views of a grade round
# ----------------------------------------------------------------------------

# Only new and resized cells move, and only the nets that they touch are
# routed again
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

check_placement -verbose
drt::check_drc -output_file $round_dir/drc.rpt
set markers [count_markers $round_dir/drc.rpt]

# Round database and views
write_db      $round_dir/weidenbach_cmp.odb
write_def     $round_dir/weidenbach_cmp.def
write_verilog -remove_cells $fill_masters $round_dir/weidenbach_cmp.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $round_dir/weidenbach_cmp.spef
read_spef     $round_dir/weidenbach_cmp.spef

set after [eco_violations]
write_figures $round_dir/after.rpt $after
write_changes $round_dir/changes.rpt $snapshot $markers
