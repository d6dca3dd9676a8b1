# ----------------------------------------------------------------------------
# timing.tcl  Final layout timed as sign-off times one mode
# ----------------------------------------------------------------------------

source flow/session.tcl
set_thread_count $::env(THREADS)

# One mode and corner a session, with the constraints read once: a second
# read of the same files at another period left up to 4 ps of the first.
set mode      $::env(TIMING_MODE)
set corner    $::env(TIMING_CORNER)
set label     $::env(TIMING_LABEL)
set out_dir   $::env(TIMING_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries $corner
read_db $::env(TIMING_DB)
source $platform_dir/setRC.tcl
read_signoff_constraints constraints/$mode.sdc $::env(TIMING_SPEF)

# The constraints as timed, with every value resolved, for the hand-off
if {$corner eq "SS"} {
  write_sdc $out_dir/$label.sdc
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set channel [open $out_dir/${label}_$corner.slack w]
puts $channel [format "setup %.2f %.2f hold %.2f %.2f" $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel

# ----------------------------------------------------------------------------
# Endpoints and worst paths
# ----------------------------------------------------------------------------

foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 2 > $out_dir/${label}_${corner}_$name.ends
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $out_dir/${label}_${corner}_$name.rpt
}
puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup_wns $hold_wns]
