# ----------------------------------------------------------------------------
# stage.tcl  Opening of a layout stage
# ----------------------------------------------------------------------------

source flow/session.tcl
source flow/report.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Reports of the last run go first, since a clean stage may write no rule
# or grid report
proc clear_reports {stage} {
  file mkdir $::report_dir
  file delete -force {*}[glob -nocomplain $::report_dir/${stage}_*]
}

# ----------------------------------------------------------------------------
# Layout constraints
# ----------------------------------------------------------------------------

# Options: -clock_tree once the tree is built, -hold_cells where hold
# repair may take the hold buffers
proc read_stage_constraints {args} {
  if {"-clock_tree" in $args} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_file
  uplevel #0 [list source $::platform_dir/setRC.tcl]
  set_dont_use $::dont_use
  if {"-hold_cells" in $args} {
    unset_dont_use $::hold_cells
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  run_hook constraints
}
