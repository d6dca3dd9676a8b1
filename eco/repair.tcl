# ----------------------------------------------------------------------------
# repair.tcl  Fixed cells, figures and incremental steps of a round
# ----------------------------------------------------------------------------

source eco/settings.tcl

# ----------------------------------------------------------------------------
# Fixed cells
# ----------------------------------------------------------------------------

# Cells from each clock port through buffers, inverters and clock gates, up
# to the sinks
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port {clk_core clk_reg} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend ::clock_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|HB)} $master] || [$inst getName] in $found} {
        continue
      }
      lappend found [$inst getName]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $found
}

# The tree, the macros and the taps stay as they are: repairs leave them
# alone and legalization moves none of them.
proc freeze_fixed_cells {} {
  set block [ord::get_db_block]
  set ::clock_nets {}
  set fixed [clock_tree_cells]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      lappend fixed [$inst getName]
    }
  }
  foreach name $fixed {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
  foreach net $::clock_nets {
    $net setDoNotTouch 1
  }
  set ::fixed_cells $fixed
  puts "eco: [llength $fixed] cells and [llength $::clock_nets] clock nets held"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_violations {} {
  set figures {}
  foreach corner {slow typical fast} {
    dict set figures setup_$corner [lindex [scene_slack $corner max] 0]
    dict set figures hold_$corner  [lindex [scene_slack $corner min] 0]
  }
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout      [sta::max_fanout_violation_count]
  return $figures
}

proc needs_repair {figures} {
  foreach {name value} $figures {
    if {[string match setup_* $name] || [string match hold_* $name]} {
      if {$value < 0.0} {
        return 1
      }
    } elseif {$value > 0} {
      return 1
    }
  }
  return 0
}

proc write_figures {path figures} {
  set channel [open $path w]
  foreach {name value} $figures {
    puts $channel [format "%-16s %10s" $name $value]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------

# Master, place and orientation of each cell, and the pins of each net
proc placement_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc changed_cells {snapshot} {
  lassign $snapshot cells
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [list $added $removed $resized $moved]
}

# Only new and resized cells move: the others are locked while the rows
# are legalized, and placed again afterwards.
proc legalize_changed {snapshot} {
  lassign $snapshot cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires go from every net whose pins changed or whose cells moved or
# changed size, so that the router draws them again.
proc reroute_changed {snapshot} {
  lassign $snapshot cells nets
  lassign [changed_cells $snapshot] added removed resized moved
  set touched {}
  foreach name [concat $added $resized $moved] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  set wires 0
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco: [dict size $touched] nets touched, $wires wires taken up"
}

proc write_changes {path snapshot markers} {
  lassign [changed_cells $snapshot] added removed resized moved
  set channel [open $path w]
  puts $channel [format "%-16s %10d" added   [llength $added]]
  puts $channel [format "%-16s %10d" removed [llength $removed]]
  puts $channel [format "%-16s %10d" resized [llength $resized]]
  puts $channel [format "%-16s %10d" moved   [llength $moved]]
  puts $channel [format "%-16s %10d" markers $markers]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names {
      puts $channel "$kind $name"
    }
  }
  close $channel
}
