# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by placement, one clock each
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]

source flow/scan_rules.tcl

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Split a list of {x y inst} into count slices of nearly equal size by x
proc slices_by_x {points count} {
  set points [lsort -real -index 0 $points]
  set slices {}
  set total [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last  [expr {(($i + 1) * $total) / $count - 1}]
    lappend slices [lrange $points $first $last]
  }
  return $slices
}

set chain_index 0
set chain_lengths {}
foreach clock $scan_clock_order {
  set points {}
  foreach inst $flops_of($clock) {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }

  foreach slice [slices_by_x $points $scan_chains($clock)] {
    # A serpentine with an even number of passes starts and ends in the south
    set order {}
    set pass 0
    foreach column [slices_by_x $slice $scan_chain_passes] {
      set column [lsort -real -index 1 $column]
      if {$pass % 2} {
        set column [lreverse $column]
      }
      foreach point $column {
        lappend order [lindex $point 2]
      }
      incr pass
    }

    set order [order_chain_ends $order "scan stitch: chain $chain_index"]

    # ------------------------------------------------------------------------
    # Connect
    # ------------------------------------------------------------------------

    set scan_in  [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port pair for chain $chain_index"
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low: a tie cell left without a load goes.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    set tied_pins [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $tied_pins] <= 1} {
      foreach iterm $tied_pins {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tied
    }

    lappend chain_lengths [llength $order]
    incr chain_index
  }
}

# Every SI now belongs to a chain
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    error "scan stitch: [[$iterm getInst] getName] is left out of every chain"
  }
}
puts "scan stitch: $chain_index chains of [join $chain_lengths {, }] flops"
