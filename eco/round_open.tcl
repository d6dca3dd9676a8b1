# ----------------------------------------------------------------------------
# round_open.tcl  Start database of a round at the sign-off corners
# ----------------------------------------------------------------------------

# The round names its clk_core period (round_period) and whether repair may
# choose cells (round_repairs) before this is read.
set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set round_dir  $::env(ECO_DIR)
file mkdir $round_dir
file delete -force {*}[glob -nocomplain $round_dir/*]

read_libraries slow SS typical TT fast FF
read_db $start_db

# The layout constraints leave scan_en free, so that the chains keep their
# hold checks, and are read once, at the round's period. The parasitics
# come before and after them, since the port budgets count from the mean
# clock arrival.
source $platform_dir/setRC.tcl
read_spef $start_spef
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $round_period
read_sdc $sdc_file
if {$round_repairs} {
  set_dont_use $dont_use
  unset_dont_use $hold_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook constraints
read_spef $start_spef
