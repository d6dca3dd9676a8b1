# ----------------------------------------------------------------------------
# grade_open.tcl  Start database of a grade round at the sign-off corners
# ----------------------------------------------------------------------------

source flow/stage.tcl
source eco/repair.tcl
source eco/grade_settings.tcl

set round_period  $grade_core_period
set round_repairs 1
source eco/round_open.tcl

freeze_fixed_cells
set before [eco_violations]
write_figures $round_dir/before.rpt $before
set snapshot [placement_snapshot]
