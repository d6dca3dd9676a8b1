# ----------------------------------------------------------------------------
# round_figures.tcl  Slack, negative slack and failing ends of a round
# ----------------------------------------------------------------------------

# Runs in the layout tool on one round's database and parasitics, with the
# layout constraints at CORE_PERIOD, as the rounds time themselves. Writes a
# line for each corner and check: worst slack, total negative slack (ps) and
# the count of failing endpoints.
#
# Settings: ROUND_DB, ROUND_SPEF, ROUND_REPORT, CORE_PERIOD.

source flow/session.tcl

read_libraries slow SS typical TT fast FF
read_db $::env(ROUND_DB)
source $platform_dir/setRC.tcl
read_signoff_constraints $sdc_file $::env(ROUND_SPEF)

set channel [open $::env(ROUND_REPORT) w]
puts $channel [format "%-6s %-6s %10s %12s %8s" corner check wns tns failing]
foreach {corner name} {SS slow TT typical FF fast} {
  foreach {check side} {setup max hold min} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -corner $name -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      set total [expr {$total + $slack}]
      if {$slack < $worst} {
        set worst $slack
      }
      incr failing
    }
    if {$failing == 0} {
      set worst [get_property [lindex [find_timing_paths -corner $name -path_delay $side -sort_by_slack] 0] slack]
    }
    puts $channel [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
  }
}
close $channel
