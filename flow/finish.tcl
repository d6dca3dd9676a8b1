# ----------------------------------------------------------------------------
# finish.tcl  Fill, checks, final views and parasitics
# ----------------------------------------------------------------------------

source flow/stage.tcl
clear_reports 6

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/5_route.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $report_dir/6_final_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers [count_markers $report_dir/6_final_drc.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the design it reads.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog -remove_cells $fill_masters $flow_dir/6_final.v

# ASAP7's extraction rules hold one model, so one file serves every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/6_final.spef

# The constraints are read once the parasitics are there, so that the port
# budgets count from the mean clock arrival on the extracted wires
set ::clock_tree_built 1
read_sdc $sdc_file
run_hook constraints
write_sdc $flow_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 6_final [format "%.4f ns" [expr {$core_period / 1000.0}]] [list read_spef $flow_dir/6_final.spef] \
  [list [list "rule markers" $markers ""]]
report_design_area
