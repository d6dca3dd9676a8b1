# ----------------------------------------------------------------------------
# repair.tcl  Repair round of the portrait derivative's routed database
# ----------------------------------------------------------------------------

# The round starts from the spare stage's database, repairs what remains at
# 1.000 ns with the margins of the block's ECO rounds, and writes the
# derivative's final layout. It adds no flop and changes no function.

source flow/settings.tcl
source flow/report.tcl
source eco/repair.tcl
set_thread_count $::env(THREADS)

set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set round_dir  $::env(ECO_DIR)
file mkdir $round_dir
file delete -force {*}[glob -nocomplain $round_dir/*]

# ----------------------------------------------------------------------------
# Design at the sign-off corners
# ----------------------------------------------------------------------------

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

# The layout constraints leave scan_en free, so that the chains keep their
# hold checks, and are read once, at the revision's period. The parasitics
# come first, since the port budgets count from the mean clock arrival.
source $platform_dir/setRC.tcl
read_spef $start_spef
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $eco_core_period
read_sdc $sdc_file
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook constraints
read_spef $start_spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

freeze_fixed_cells
set before [eco_violations]
write_figures $round_dir/before.rpt $before
set snapshot [placement_snapshot]

if {[needs_repair $before]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -skip_remap
  repair_timing -hold  -hold_margin  $eco_hold_margin
  legalize_changed $snapshot
  reroute_changed $snapshot
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc           $round_dir/route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  filler_placement $fill_masters
  global_connect
} else {
  puts "portrait repair: no violation at 1.000 ns, nothing changed"
}

check_placement -verbose
drt::check_drc -output_file $round_dir/drc.rpt
set markers [count_markers $round_dir/drc.rpt]

# ----------------------------------------------------------------------------
# Round database and views
# ----------------------------------------------------------------------------

write_db      $round_dir/$top_module.odb
write_def     $round_dir/$top_module.def
write_verilog -remove_cells $fill_masters $round_dir/$top_module.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $round_dir/$top_module.spef
read_spef     $round_dir/$top_module.spef

set after [eco_violations]
write_figures $round_dir/after.rpt $after
write_changes $round_dir/changes.rpt $snapshot $markers
