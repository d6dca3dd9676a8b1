# ----------------------------------------------------------------------------
# grade_open.tcl  Start database of a grade round at the sign-off corners
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/report.tcl
source eco/repair.tcl
source eco/grade_settings.tcl
set_thread_count $::env(THREADS)

set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set round_dir  $::env(ECO_DIR)
file mkdir $round_dir
file delete -force {*}[glob -nocomplain $round_dir/*]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow typical fast
foreach {corner name} {SS slow TT typical FF fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $name $lib
  }
}
read_db $start_db

# Constraints at the grade's period
# The layout constraints leave scan_en free, so that the chains keep their
# hold checks. Parasitics come before and after them, since the port budgets
# count from the mean clock arrival.
source $platform_dir/setRC.tcl
read_spef $start_spef
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $grade_core_period
read_sdc $sdc_file
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook constraints
read_spef $start_spef

freeze_fixed_cells
set before [eco_violations]
write_figures $round_dir/before.rpt $before
set snapshot [placement_snapshot]
