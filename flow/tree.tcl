# ----------------------------------------------------------------------------
# tree.tcl  Clock tree cells, their ports and the register mean
# ----------------------------------------------------------------------------

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# The clock port that a tree net comes from through buffers alone, or
# nothing for a net behind a gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean latest rising arrival at the clock's register pins, macros left out
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![info exists ::macro_clock_pins([get_property [$pin instance] ref_name])]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
