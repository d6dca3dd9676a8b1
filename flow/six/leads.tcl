# ----------------------------------------------------------------------------
# leads.tcl  Gated macro branches brought to their leads
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/tree.tcl
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries slow SS fast FF
read_db $flow_dir/4_0_tree.odb
read_stage_constraints -clock_tree -hold_cells
set_wire_rc -clock -layer $clock_wire_layer
read_constraints eco {estimate_parasitics -placement}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each macro clock pin sits behind its leaf buffer and its gate
set branches {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  if {![info exists macro_clock_pins($master_name)]} {
    continue
  }
  foreach pin $macro_clock_pins($master_name) {
    set iterm  [$inst findITerm $pin]
    set buffer [[$iterm getNet] getFirstDriverInst]
    if {$buffer eq "NULL" || ![is_tree_cell $buffer]} {
      error "clock leads: [pin_name $iterm] has no leaf buffer"
    }
    set gate [[[$buffer findITerm A] getNet] getFirstDriverInst]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "clock leads: [pin_name $iterm] has no clock gate ahead of its buffer"
    }
    lappend branches [list [pin_name $iterm] $gate $buffer $macro_clock_lead($master_name)]
  }
}
puts "clock leads: [llength $branches] gated macro clock pins"

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max_rise]
}

# Arrival at the macro pin less its target, and the worst slew at the gate's
# clock and at the pin
proc miss_of {pin target gate} {
  estimate_parasitics -placement
  return [list [expr {[arrival $pin] - $target}] [expr {max([slew "[$gate getName]/CLK"], [slew $pin])}]]
}

set leaf_buffers [lmap branch $branches {lindex $branch 2}]
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL" && [is_tree_cell $driver] && $driver ni $leaf_buffers && [ungated_port $net] eq "clk_core"} {
    lappend tree_nets [list $net $driver]
  }
}

# ----------------------------------------------------------------------------
# Feeds chosen by arrival
# ----------------------------------------------------------------------------

# A gate whose pin misses its target tries the tree nets that would bring
# it nearest, judged by the net's arrival plus the gate and buffer delay of
# its present feed, among those within reach, each with its leaf buffer in
# several sizes. It keeps the pair that brings the pin nearest its target
# within the slew bound.
proc choose_feeds {} {
  set mean [mean_register_arrival clk_core]
  foreach branch $::branches {
    lassign $branch pin gate buffer lead
    set target [expr {$mean - $lead}]
    lassign [miss_of $pin $target $gate] miss
    if {abs($miss) <= $::lead_aim_tolerance} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set feed [$clock_iterm getNet]
    set feed_arrival [arrival "[[$feed getFirstDriverInst] getName]/Y"]
    set branch_delay [expr {[arrival $pin] - $feed_arrival}]
    lassign [$gate getLocation] gate_x gate_y
    set reach [ord::microns_to_dbu $::lead_feed_reach]

    set nearby {}
    foreach candidate $::tree_nets {
      lassign $candidate net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$net eq $feed || $distance > $reach} {
        continue
      }
      set predicted [expr {abs([arrival "[$driver getName]/Y"] + $branch_delay - $target)}]
      lappend nearby [list $predicted $distance $net]
    }
    set nearby [lsort -real -index 0 [lsort -integer -index 1 $nearby]]
    set feeds [concat [list $feed] [lmap candidate [lrange $nearby 0 [expr {$::lead_feed_candidates - 1}]] {lindex $candidate 2}]]

    set best [list $miss $feed [[$buffer getMaster] getName]]
    foreach net $feeds {
      $clock_iterm disconnect
      $clock_iterm connect $net
      foreach master_name $::lead_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        lassign [miss_of $pin $target $gate] trial trial_slew
        if {$trial_slew <= $::clock_max_slew && abs($trial) < abs([lindex $best 0])} {
          set best [list $trial $net $master_name]
        }
      }
    }
    lassign $best trial net master_name
    $clock_iterm disconnect
    $clock_iterm connect $net
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "clock leads: %s from %+.1f to %+.1f ps of its target on %s through %s" $pin $miss $trial \
      [$net getName] $master_name]
  }
}

# ----------------------------------------------------------------------------
# Delay cells ahead of early gates
# ----------------------------------------------------------------------------

# A stage goes between the gate's feed and its clock pin. A stage adds 23
# ps or more at SS, so each delay cell is tried with the leaf buffer in
# several sizes, and the stage stays with the pair that brings the pin
# nearest its target within the slew bound, or goes again where none brings
# it nearer than the branch without it.
proc hold_back {} {
  set mean [mean_register_arrival clk_core]
  foreach branch $::branches {
    lassign $branch pin gate buffer lead
    set target [expr {$mean - $lead}]
    lassign [miss_of $pin $target $gate] miss
    set start $miss
    if {$miss >= -$::lead_aim_tolerance} {
      continue
    }

    for {set stage 0} {$stage < $::lead_max_stages && $miss < -$::lead_aim_tolerance} {incr stage} {
      set clock_iterm [$gate findITerm CLK]
      set feed [$clock_iterm getNet]
      set name "lead_delay_[incr ::delay_cells]"
      insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell [lindex $::lead_delay_cells 0] \
        -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] \
        -buffer_name $name -net_name ${name}_net
      set delay [[$clock_iterm getNet] getFirstDriverInst]

      set buffer_master [[$buffer getMaster] getName]
      set best {}
      foreach cell $::lead_delay_cells {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        foreach master_name $::lead_buffer_sizes {
          $buffer swapMaster [[ord::get_db] findMaster $master_name]
          lassign [miss_of $pin $target $gate] trial trial_slew
          if {$trial_slew > $::clock_max_slew} {
            continue
          }
          if {$best eq "" || abs($trial) < abs([lindex $best 0])} {
            set best [list $trial $cell $master_name]
          }
        }
      }

      if {$best eq "" || abs([lindex $best 0]) >= abs($miss)} {
        set net [[$delay findITerm Y] getNet]
        $clock_iterm disconnect
        [$delay findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $clock_iterm connect $feed
        $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
        incr ::delay_cells -1
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
      $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      set miss [lindex $best 0]
    }
    puts [format "clock leads: %s from %+.1f to %+.1f ps of its target" $pin $start $miss]
  }
}

# ----------------------------------------------------------------------------
# Leads, legalization and repair
# ----------------------------------------------------------------------------

# A change to one branch loads the feeds of others, so each pass runs
# twice. Delay cells serve only where no feed brings a pin near enough.
# Each repair moves the register mean a little, and one more pass follows
# each. The routing stage repairs again on its own wires.
set delay_cells 0
foreach pass {1 2} {
  choose_feeds
  hold_back
}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
choose_feeds
hold_back
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
choose_feeds
hold_back
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "clock leads: $delay_cells delay cells ahead of gates"

# ----------------------------------------------------------------------------
# Lead check
# ----------------------------------------------------------------------------

# Every macro clock pin within the tolerance of its lead at SS, or the stage
# stops before routing
set mean [mean_register_arrival clk_core]
set report [open $report_dir/4_cts_leads.rpt w]
puts $report [format "register mean at SS %.1f ps" $mean]
puts $report [format "%-10s %-10s %-10s %-9s  %s" "arrival" "lead" "aim" "miss" "pin"]
set faults 0
foreach branch $branches {
  lassign $branch pin gate buffer lead
  set pin_arrival [arrival $pin]
  set pin_lead [expr {$mean - $pin_arrival}]
  set pin_miss [expr {$lead - $pin_lead}]
  puts $report [format "%-10.1f %-10.1f %-10.1f %-+9.1f  %s" $pin_arrival $pin_lead $lead $pin_miss $pin]
  if {abs($pin_miss) > $lead_tolerance} {
    puts [format "clock leads: %s leads by %.1f ps against %.1f ps" $pin $pin_lead $lead]
    incr faults
  }
}
close $report
puts "clock leads: [llength $branches] macro pins checked, $faults more than $lead_tolerance ps off their lead"
if {$faults > 0} {
  error "clock leads: $faults macro clock pins off their lead by more than $lead_tolerance ps"
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

report_stage 4_cts "1.000 ns" {estimate_parasitics -placement}
report_design_area

write_db  $flow_dir/4_cts.odb
write_sdc $flow_dir/4_cts.sdc
