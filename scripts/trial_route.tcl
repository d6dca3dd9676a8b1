# ----------------------------------------------------------------------------
# trial_route.tcl  Global route of a placed trial
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's adjustments, so that the trial sees the routing stage's room
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $flow_dir/reports/trial_route_congestion.rpt -verbose \
  -allow_congestion
write_guides $flow_dir/reports/trial_route.guide
