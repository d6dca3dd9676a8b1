# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, macro clock pins and repair after them
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/tree.tcl
clear_reports 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/3_place.odb
read_stage_constraints -hold_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# Built with the macros as sinks, the tree puts them on a branch of their own
# that arrives well before the registers, and hold repair then pays for it.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set held_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists macro_clock_pins($master_name)]} {
    continue
  }
  foreach pin_name $macro_clock_pins($master_name) {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/$pin_name has no net"
    }
    set gate [$net getFirstDriverInst]
    if {$gate ne "NULL" && [is_clock_gate $gate]} {
      lappend gated_pins([$gate getName]) $iterm
      continue
    }
    lappend held_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $held_pins] macro clock pins held off the tree"

# A macro pin behind a clock gate of its own stays on the gate, and the
# gate's clock pin is held off the tree instead, so that the tree builder
# neither balances the gate with the registers nor builds below it.
set held_gates {}
foreach gate_name [lsort [array names gated_pins]] {
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: macro clock gate [$gate getName] has no clock"
  }
  lappend held_gates [list $gate [$net getName]]
  $clock_iterm disconnect
}
if {[llength $held_gates] > 0} {
  puts "clock tree: [llength $held_gates] macro clock gates held off the tree"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

# The hook adds the router's own bounds on skew and slew
set tree_options [list \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers     $clock_buffer_distance \
  -balance_levels]
run_hook clock_tree
clock_tree_synthesis {*}$tree_options

# ----------------------------------------------------------------------------
# Small clocks
# ----------------------------------------------------------------------------

# The tree builder can leave a clock of a few registers on its port net. Such
# a clock gets one buffer, so that the port drives a single cell.
foreach clock_port {clk_core clk_reg} {
  set net [[$block findBTerm $clock_port] getNet]
  set loads [$net getITerms]
  set untreed 0
  foreach iterm $loads {
    if {![is_tree_cell [$iterm getInst]]} {
      incr untreed
    }
  }
  if {$untreed > 0} {
    puts "clock tree: $clock_port drives $untreed sinks directly, one buffer added"
    insert_buffer -net $clock_port -buffer_cell $clock_port_buffer \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival, taken
# with the tree's wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
run_hook constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Ungated leaf nets are few and far between, and one macro pin loads as much
# as 40 register clock pins. Each macro therefore gets a leaf buffer of its
# own beside its clock pins, fed first from the net that drives the nearest
# ungated leaf buffer. A gated branch is never used, since its clock gate
# would stop the macro.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![is_tree_cell $driver]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set feed [[$driver findITerm A] getNet]
  set port [ungated_port $feed]
  if {$port ne ""} {
    lappend leaf_buffers [list $feed $port {*}[$driver getLocation]]
  }
}
puts "clock tree: [llength $leaf_buffers] ungated leaf buffers"

# Feed net of the port's ungated leaf buffer nearest to a point, and its
# distance, or nothing
proc nearest_leaf {port point_x point_y} {
  set best ""
  set best_distance 0
  foreach leaf $::leaf_buffers {
    lassign $leaf feed leaf_port x y
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

foreach held $held_pins {
  lassign $held iterm port
  lappend pins_of([[$iterm getInst] getName]) $iterm
  set port_of([[$iterm getInst] getName]) $port
}

foreach name [lsort [array names pins_of]] {
  set iterms $pins_of($name)
  lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y
  lassign [nearest_leaf $port_of($name) $pin_x $pin_y] best best_distance
  if {$best eq ""} {
    error "clock tree: no ungated leaf buffer of $port_of($name) for $name"
  }

  set pin_names {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $pin_names] \
    -location $location -buffer_name clkbuf_macro -net_name clknet_macro
  set buffer [[[lindex $iterms 0] getNet] getFirstDriverInst]
  set input_of($name)     [$buffer findITerm A]
  set origin_of($name)    [list $pin_x $pin_y]
  set allowance_of($name) $macro_buffer_delay
  puts [format "clock tree: %s fed from %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# A gated branch gets its leaf buffer beside the macro's pins, behind the
# gate, and the gate's clock pin is fed from the nearest ungated leaf net.
# Gate and buffer then stand ahead of the macro's lead.
foreach held $held_gates {
  lassign $held gate port
  set name [$gate getName]
  set iterms $gated_pins($name)
  set pins_of($name) $iterms
  set port_of($name) $port
  lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y
  set pin_names {}
  foreach iterm $iterms {
    lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $pin_names] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro -net_name clknet_macro

  set input_of($name)     [$gate findITerm CLK]
  set origin_of($name)    [iterm_centre $input_of($name)]
  set allowance_of($name) [expr {$macro_buffer_delay + $macro_gate_delay}]
  lassign $origin_of($name) gate_x gate_y
  lassign [nearest_leaf $port $gate_x $gate_y] best best_distance
  if {$best eq ""} {
    error "clock tree: no ungated leaf buffer of $port for $name"
  }
  $input_of($name) connect $best
  puts [format "clock tree: %s behind %s, fed from %s, %.1f um away" [join $pin_names] $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Each macro buffer then tries the nearest ungated tree nets and a few sizes,
# and keeps the feed and size whose arrival at SS comes nearest to the
# registers' mean less the lead. The lead makes room for the 50 ps of hold at
# the macro inputs and stays inside the window of the port registers.
# Latest arrival and slew at the macro's clock pins for one feed and size.
# The feed goes to the leaf buffer's input, or behind a gate to the gate's
# clock pin.
proc try_feed {input buffer iterms feed master_name} {
  $input disconnect
  $input connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  set arrival 0.0
  set slew 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    set slew    [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $arrival $slew]
}

set macro_buffers {}
foreach name [array names pins_of] {
  lappend macro_buffers [[[lindex $pins_of($name) 0] getNet] getFirstDriverInst]
}
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL" && [is_tree_cell $driver] && $driver ni $macro_buffers && [ungated_port $net] ne ""} {
    lappend tree_nets [list $net [ungated_port $net] {*}[$driver getLocation]]
  }
}

# A second pass settles the feeds that later macros loaded
estimate_parasitics -placement
foreach name [concat [lsort [array names pins_of]] [lsort [array names pins_of]]] {
  set iterms $pins_of($name)
  set buffer [[[lindex $iterms 0] getNet] getFirstDriverInst]
  set master_name [[[lindex $iterms 0] getInst] getMaster]
  set lead $macro_clock_lead([$master_name getName])
  set target [expr {[mean_register_arrival $port_of($name)] - $lead}]
  lassign $origin_of($name) pin_x pin_y

  # A net that arrives later than a buffer stage before the target, and
  # behind a gate a gate stage more, is left out
  set nearby {}
  foreach candidate $tree_nets {
    lassign $candidate net port x y
    if {$port ne $port_of($name)} {
      continue
    }
    set driver [$net getFirstDriverInst]
    set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
    if {$arrival <= $target - $allowance_of($name)} {
      lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
  }
  set nearby [lrange [lsort -integer -index 0 $nearby] 0 [expr {$macro_feed_candidates - 1}]]

  if {[llength $nearby] == 0} {
    error "clock tree: no ungated tree net early enough for $name"
  }

  # A slew over the bound rules a trial out
  set best {}
  foreach candidate $nearby {
    set net [lindex $candidate 1]
    foreach master_name $macro_buffer_sizes {
      lassign [try_feed $input_of($name) $buffer $iterms $net $master_name] arrival slew
      set miss [expr {abs($arrival - $target) + ($slew > $clock_max_slew ? 1000.0 : 0.0)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $master_name $arrival $slew]
      }
    }
  }
  lassign $best miss net master_name arrival slew
  try_feed $input_of($name) $buffer $iterms $net $master_name
  puts [format "clock tree: %s on %s through %s, %.1f ps against %.1f ps, slew %.1f ps" \
    $name [$net getName] $master_name $arrival $target $slew]
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree checkpoint
# ----------------------------------------------------------------------------

write_db $flow_dir/4_1_tree.odb
tee -file $report_dir/4_cts_tree.rpt -quiet report_cts
tee -file $report_dir/4_cts_tree.rpt -quiet -append {report_clock_skew -digits 1}
tee -file $report_dir/4_cts_tree.rpt -quiet -append {report_clock_latency -digits 1}

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# Setup is repaired at the 1.0 GHz period, and hold under the same
# constraints, so that hold cells keep the ECO revision's setup slack.
read_constraints eco {estimate_parasitics -placement}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_stage 4_cts "1.000 ns" {estimate_parasitics -placement}
report_design_area

write_db  $flow_dir/4_cts.odb
write_sdc $flow_dir/4_cts.sdc
