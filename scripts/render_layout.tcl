# ----------------------------------------------------------------------------
# render_layout.tcl  Layout picture from a placed or routed DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# LAYOUT_DEF names another DEF than the placed one
set def_file $flow_dir/3_place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set def_file $::env(LAYOUT_DEF)
}
read_def $def_file

# Rails and straps would hide the cells. LAYOUT_LAYERS keeps the layers that
# it names in view, with the supply nets hidden, to show a routed design.
set shown {}
if {[info exists ::env(LAYOUT_LAYERS)]} {
  set shown $::env(LAYOUT_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {[llength $shown]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# The README's copy is written where IMAGE names it
set image $report_dir/[file rootname [file tail $def_file]].png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
save_image -width 900 {*}$options $image
