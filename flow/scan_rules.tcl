# ----------------------------------------------------------------------------
# scan_rules.tcl  Clock and first-stage rules of the scan chains
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follow a pin's net back to its driver through buffers, inverters and clock
# gates. Returns the input port reached, or an empty string.
proc trace_to_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [trace_to_port [[$inst findITerm CLK] getNet]]
  if {![info exists scan_chains($clock)]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lappend flops_of($clock) $inst
  set clock_of([$inst getName]) $clock
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes D from an asynchronous input or from a flop on the other
# clock. It must not end a chain, where its QN would reach a port.
set first_stages {}
foreach clock $scan_clock_order {
  foreach inst $flops_of($clock) {
    set source [trace_to_port [[$inst findITerm D] getNet]]
    if {$source in $asynchronous_inputs} {
      lappend first_stages [$inst getName]
    } elseif {[info exists clock_of($source)] && $clock_of($source) ne $clock} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "scan rules: [llength $first_stages] synchronizer first stages"

# A functional port reached from a net, also through the buffers that
# placement puts at the ports
proc reaches_port {net} {
  foreach bterm [$net getBTerms] {
    if {![string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [reaches_port [$pin getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc can_end_chain {inst} {
  if {[$inst getName] in $::first_stages} {
    return 0
  }
  return [expr {![reaches_port [[$inst findITerm QN] getNet]]}]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The nearest flop that may end the chain moves to its end, and a first
# stage at its start moves one place in. The stage stops on a chain that
# still cannot end.
proc order_chain_ends {order label} {
  if {![can_end_chain [lindex $order end]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {[can_end_chain [lindex $order $k]]} {
        set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
        break
      }
    }
  }
  if {[[lindex $order 0] getName] in $::first_stages} {
    set order [linsert [lrange $order 1 end] 1 [lindex $order 0]]
  }
  if {![can_end_chain [lindex $order end]]} {
    error "$label must not end on [[lindex $order end] getName]"
  }
  return $order
}
