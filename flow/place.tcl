# ----------------------------------------------------------------------------
# place.tcl  Placement, scan chains and setup repair at SS
# ----------------------------------------------------------------------------

source flow/stage.tcl
clear_reports 3

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/2_floorplan.odb
read_stage_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db $flow_dir/3_1_global.odb

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer beside the pin. Both direction
# flags are given, because without them the sign-off aim leaves out ports
# whose outside the constraints describe.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair toward the 1.0 GHz revision
# ----------------------------------------------------------------------------

# The constraints are read again at the ECO period, so that port budgets
# shrink with it, and the base period is restored for the reports.
set core_period $eco_core_period
set reg_period  $eco_reg_period
source constraints/clocks.tcl
source constraints/interfaces.tcl
run_hook constraints

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_setup {label} {
  set path $::report_dir/3_place_timing_$label.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  tee -file $path -quiet {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  puts [format "setup at %s: WNS %.1f ps, TNS %.1f ps" $label $wns $tns]
  return [list $wns $tns]
}

lassign [report_setup eco] eco_wns eco_tns

read_sdc $sdc_file
run_hook constraints
estimate_parasitics -placement
lassign [report_setup base] base_wns base_tns

tee -file $report_dir/3_place_hold.rpt -quiet {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
}
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

set block [ord::get_db_block]
lassign [cell_figures] cells cell_area macro_area utilization slvt_share
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $report_dir/3_place_summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS at base period"  $base_wns]
puts $summary [format "%-28s %10.1f ps" "setup TNS at base period"  $base_tns]
puts $summary [format "%-28s %10.1f ps" "setup WNS at ECO period"   $eco_wns]
puts $summary [format "%-28s %10.1f ps" "setup TNS at ECO period"   $eco_tns]
puts $summary [format "%-28s %10.1f ps" "hold WNS at FF (ideal)"    $hold_wns]
puts $summary [format "%-28s %10.1f um2" "cell area"                $cell_area]
puts $summary [format "%-28s %10.1f um2" "macro area"               $macro_area]
puts $summary [format "%-28s %10.1f um2" "core area"                $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization"               $utilization]
puts $summary [format "%-28s %10d" "cells"                          $cells]
puts $summary [format "%-28s %10.1f %%" "SLVT share"                $slvt_share]
close $summary

# check_placement stops the stage on a fault, so the report records a pass
check_placement -verbose
set check [open $report_dir/3_place_check.rpt w]
puts $check "check_placement: no fault in [llength [$block getInsts]] instances"
close $check
report_design_area

if {$slvt_share > 100.0 * $max_slvt_share} {
  puts [format "place: SLVT share %.1f %% is over %.1f %%" $slvt_share [expr {100.0 * $max_slvt_share}]]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
