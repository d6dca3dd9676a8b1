# ----------------------------------------------------------------------------
# scan_reorder.tcl  Reorder each scan chain along the clock tree
# ----------------------------------------------------------------------------

# Each chain keeps its flops, its ports and its first and last flop rules,
# and its flops are put in the order of the clock tree, so that a link joins
# flops under one leaf buffer wherever it can. Such a link shares its whole
# clock path, and the derates then leave it no hold skew.

source flow/scan_rules.tcl

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Scan inputs reached from a net through buffers, which repair may have put
# on a link
proc scan_inputs_from {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_inputs_from [[output_of $inst] getNet]]
    }
  }
  return $found
}

proc walk_chain {index} {
  set scan_in [$::block findBTerm "$::scan_in_port\[$index\]"]
  if {$scan_in eq "NULL"} {
    error "scan reorder: no port $::scan_in_port\[$index\]"
  }
  set order {}
  set net [$scan_in getNet]
  while 1 {
    set next [scan_inputs_from $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan reorder: chain $index forks at net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[llength $order] == 0} {
      set ::head_net($index) [[lindex $next 0] getNet]
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Clock path of each flop
# ----------------------------------------------------------------------------

# Drivers from the flop's clock pin back to the port, root first, each as a
# sort key of its location (south to north) and name
proc clock_key {inst} {
  set key {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lassign [$driver getLocation] x y
    set key [linsert $key 0 [format "%09d %09d %s" $y $x [$driver getName]]]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[input_of $driver] getNet]
    }
  }
  return $key
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

set chain_count [expr {$scan_chains(clk_core) + $scan_chains(clk_reg)}]
set same_leaf  0
set other_leaf 0
for {set index 0} {$index < $chain_count} {incr index} {
  set stitched [walk_chain $index]
  if {[llength $stitched] == 0} {
    error "scan reorder: chain $index is empty"
  }

  # Tree order, then south to north inside a leaf
  set keyed {}
  foreach inst $stitched {
    lassign [$inst getLocation] x y
    lappend keyed [list [concat [clock_key $inst] [list [format "%09d %09d" $y $x]]] $inst]
  }
  set order {}
  foreach item [lsort -dictionary -index 0 $keyed] {
    lappend order [lindex $item 1]
  }

  # The first and last flop rules of the stitch still hold
  set order [order_chain_ends $order "scan reorder: chain $index"]

  # Scan output: the port's buffer, or the port itself, moves to the new end
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net  [$scan_out getNet]
  set out_pin  $scan_out
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set out_pin [input_of [$iterm getInst]]
    }
  }

  # Links
  set previous $head_net($index)
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $previous

  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[leaf_of [lindex $order $k]] eq [leaf_of [lindex $order [expr {$k - 1}]]]} {
      incr same_leaf
    } else {
      incr other_leaf
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers left without a load
# ----------------------------------------------------------------------------

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $same_leaf links under one leaf buffer, $other_leaf between leaves, $removed buffers removed"
