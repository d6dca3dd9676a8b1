# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(THREADS)

# One corner a session, named by VIEW_CORNER (SS, TT or FF), because with
# several corners loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The base revision's constraints, with ideal drivers at the inputs
set ::clock_tree_built 1
set ::env(IDEAL_PORT_DRIVE) 1
read_sdc constraints/func.sdc
read_spef $flow_dir/6_final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name weidenbach_cmp_$corner $view_dir/weidenbach_cmp_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef $view_dir/weidenbach_cmp.lef
}
