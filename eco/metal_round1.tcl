# ----------------------------------------------------------------------------
# metal_round1.tcl  Metal-only round 1, spare inverter pair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/report.tcl
source eco/metal_settings.tcl
set_thread_count $::env(THREADS)

set start_db   $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set round_dir  $::env(ECO_DIR)
file mkdir $round_dir
file delete -force {*}[glob -nocomplain $round_dir/*]
set started [clock milliseconds]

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

source $platform_dir/setRC.tcl
read_spef $start_spef
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $eco_core_period
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook constraints
read_spef $start_spef

set block [ord::get_db_block]
set net   [$block findNet $metal_net]
if {$net eq "NULL"} {
  error "metal round: no net $metal_net"
}

proc net_figures {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  error "metal round: [$net getName] has no driver"
}
set before [concat [net_figures $net] [lindex [scene_slack slow max] 0] [lindex [scene_slack fast min] 0]]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

global_route -start_incremental

# The spares leave their tie nets, whose wires go with the patched net's
set first  [$block findInst $metal_first]
set second [$block findInst $metal_second]
set touched [list $net]
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  set tie_net [[$inst findITerm $metal_input] getNet]
  $tie_net setDoNotTouch 0
  odb::dbITerm_disconnect [$inst findITerm $metal_input]
  $tie_net setDoNotTouch 1
  if {$tie_net ni $touched} {
    lappend touched $tie_net
  }
}

set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set middle [odb::dbNet_create $block $metal_middle_net]
set output [odb::dbNet_create $block $metal_output_net]
odb::dbITerm_connect [$first findITerm $metal_input] $net
odb::dbITerm_connect [$first findITerm $metal_output] $middle
odb::dbITerm_connect [$second findITerm $metal_input] $middle
odb::dbITerm_connect [$second findITerm $metal_output] $output
foreach iterm $loads {
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $output
}
foreach inst [list $first $second] {
  $inst setDoNotTouch 1
}
lappend touched $middle $output

foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal round: [llength $loads] loads of $metal_net behind $metal_first and $metal_second"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $round_dir/route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# The frozen check's own failing case removes one filler here
if {[info exists metal_case_remove_filler]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      puts "metal round: case removes filler [$inst getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
}

check_placement -verbose
drt::check_drc -output_file $round_dir/drc.rpt
set markers [count_markers $round_dir/drc.rpt]

# ----------------------------------------------------------------------------
# Round database and views
# ----------------------------------------------------------------------------

write_db      $round_dir/weidenbach_cmp.odb
write_def     $round_dir/weidenbach_cmp.def
write_verilog -remove_cells $fill_masters $round_dir/weidenbach_cmp.v
extract_parasitics -ext_model_file $extraction_rules
write_spef    $round_dir/weidenbach_cmp.spef
read_spef     $round_dir/weidenbach_cmp.spef

set after [concat [net_figures $output] [lindex [scene_slack slow max] 0] [lindex [scene_slack fast min] 0]]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set channel [open $round_dir/figures.rpt w]
puts $channel [format "%-34s %10s %10s" figure before after]
foreach name {"setup slack of the net (ps)" "hold slack of the net (ps)" "setup WNS at slow (ps)" "hold WNS at fast (ps)"} \
    old $before new $after {
  puts $channel [format "%-34s %10.1f %10.1f" $name $old $new]
}
puts $channel [format "%-34s %10d" "nets patched" [llength $touched]]
puts $channel [format "%-34s %10d" "rule markers" $markers]
puts $channel [format "%-34s %10.1f" "run time (s)" $seconds]
close $channel
puts [read [open $round_dir/figures.rpt]]
if {$markers > 0} {
  error "metal round: $markers rule markers after routing"
}
