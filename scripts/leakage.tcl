# ----------------------------------------------------------------------------
# leakage.tcl  Standard-cell leakage of a layout at one corner
# ----------------------------------------------------------------------------

# Leakage does not depend on activity, so the layout's power report gives
# it without a workload. The macros have typical views only, which serve
# every corner, so their leakage is given apart.
#
# Settings: LEAK_DB, LEAK_SPEF, LEAK_CORNER (SS, TT or FF), LEAK_REPORT,
# CORE_PERIOD.

source flow/session.tcl

read_libraries $::env(LEAK_CORNER)
read_db $::env(LEAK_DB)

source $platform_dir/setRC.tcl
read_spef $::env(LEAK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set power_report $::env(LEAK_REPORT).power
tee -file $power_report -quiet {
  report_power -digits 6
}
set channel [open $power_report]
set text [read $channel]
close $channel
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "leakage: no total row in $power_report"
}
if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage]} {
  error "leakage: no macro row in $power_report"
}
set channel [open $::env(LEAK_REPORT) w]
puts $channel [format "%s leakage: standard cells %.4f mW, macros %.4f mW, total %.4f mW" $::env(LEAK_CORNER) \
  [expr {($leakage - $macro_leakage) * 1e3}] [expr {$macro_leakage * 1e3}] [expr {$leakage * 1e3}]]
close $channel
