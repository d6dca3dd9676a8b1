# ----------------------------------------------------------------------------
# route.tcl  Global route, repair on its wires, detailed route
# ----------------------------------------------------------------------------

source flow/stage.tcl
clear_reports 5

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/4_cts.odb
read_stage_constraints -clock_tree -hold_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 and M3 carry most pin access, so they keep more room in hand. The
# global route must end without overflow: it stops the stage otherwise.
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
read_constraints eco {estimate_parasitics -global_routing}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt

report_stage 5_1_global "1.000 ns" {estimate_parasitics -global_routing}
write_db $flow_dir/5_1_global.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $report_dir/5_route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_stage 5_route "1.000 ns" [list extract_parasitics -for_timing -ext_model_file $extraction_rules] \
  [list [list "router violations" [count_markers $report_dir/5_route_drc.rpt] ""]]

write_db $flow_dir/5_route.odb
