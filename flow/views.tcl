# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(THREADS)

# One corner a session, named by VIEW_CORNER (SS, TT or FF), because with
# several corners loaded every view takes the slow clock-to-output. The
# revision's database, parasitics and folder come from VIEW_DB, VIEW_SPEF
# and VIEW_DIR, and its clk_core period from CORE_PERIOD.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The functional constraints, with ideal drivers at the inputs, read between
# two reads of the parasitics, since the port budgets count from the mean
# clock arrival
source $platform_dir/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::env(IDEAL_PORT_DRIVE) 1
read_sdc constraints/func.sdc
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef $view_dir/$top_module.lef
}
