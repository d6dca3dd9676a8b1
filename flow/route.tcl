# ----------------------------------------------------------------------------
# route.tcl  Global route, repair on its wires, detailed route
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/report.tcl
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Reports of the last run go first, since a clean route may write no rule
# report
file delete -force {*}[glob -nocomplain $report_dir/5_*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib $corner_libs(SS) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs(FF) {
  read_liberty -corner fast $lib
}

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook constraints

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
