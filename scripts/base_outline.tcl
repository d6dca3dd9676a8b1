# ----------------------------------------------------------------------------
# base_outline.tcl  Outline, pins and upper grid of a released database
# ----------------------------------------------------------------------------

# Runs in the router: OUTLINE_DB names the database, OUTLINE_FILE the Tcl
# file written, which sets base_outline(die, core, rows, pins, grid).
source flow/settings.tcl
source flow/outline.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(OUTLINE_DB)

set outline [outline_of [ord::get_db_block]]
set file [open $::env(OUTLINE_FILE) w]
puts $file "# Written by scripts/base_outline.tcl from $::env(OUTLINE_DB)"
foreach key {die core rows pins grid} {
  puts $file [list set base_outline($key) [dict get $outline $key]]
}
close $file
puts [format "outline: %s, %d rows, %d pin shapes, %d grid shapes on %s" $::env(OUTLINE_DB) \
  [llength [dict get $outline rows]] [llength [dict get $outline pins]] [llength [dict get $outline grid]] $outline_grid_layers]
