# ----------------------------------------------------------------------------
# render_layout.tcl  Placement picture from the placed DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/3_place.def

# Rails and straps would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# The README's copy is written where IMAGE names it
set image $report_dir/3_place.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
save_image -width 900 {*}$options $image
