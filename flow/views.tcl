# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the final layout
# ----------------------------------------------------------------------------

source flow/session.tcl
set_thread_count $::env(THREADS)

# One corner a session, named by VIEW_CORNER (SS, TT or FF), because with
# several corners loaded every view takes the slow clock-to-output. The
# revision's database, parasitics and folder come from VIEW_DB, VIEW_SPEF
# and VIEW_DIR, and its clk_core period from CORE_PERIOD.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_libraries $corner
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The functional constraints, with ideal drivers at the inputs
set ::env(IDEAL_PORT_DRIVE) 1
source $platform_dir/setRC.tcl
read_signoff_constraints constraints/func.sdc $::env(VIEW_SPEF) -no_hook

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner $view_dir/${top_module}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef $view_dir/$top_module.lef
}
