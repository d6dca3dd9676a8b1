# ----------------------------------------------------------------------------
# report.tcl  Timing, clock and area figures of a layout stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints at either period
# ----------------------------------------------------------------------------

# The ECO revision differs from the base only in the clk_core period, so its
# constraints are the base files read at that period. The port budgets count
# from the registers' mean clock arrival, which is computed as the
# constraints are read, so parasitics come first. They are redone after the
# read, because the output loads are timed wrongly until then.
proc read_constraints {revision parasitics} {
  uplevel #0 $parasitics
  if {$revision eq "eco"} {
    set ::core_period $::eco_core_period
    set ::reg_period  $::eco_reg_period
    uplevel #0 {
      source constraints/clocks.tcl
      source constraints/interfaces.tcl
    }
  } else {
    read_sdc $::sdc_file
  }
  run_hook constraints
  uplevel #0 $parasitics
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

proc scene_slack {corner side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} {
      return [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  error "report: no corner $corner"
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Earliest and latest rising arrival at the clock's sinks, derates included,
# and the setup skew between registers joined by a path, without uncertainty
proc clock_figures {corner clock} {
  with_output_to_variable latency {
    report_clock_latency -corner $corner -clock $clock -digits 1
  }
  with_output_to_variable skew_text {
    report_clock_skew -corner $corner -clock $clock -digits 1
  }
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $latency -> earliest latest]} {
    error "report: no latency of $clock at $corner"
  }
  if {![regexp {([-\d.]+) source latency.*?([-\d.]+) target latency.*?([-\d.]+) CRPR} $skew_text -> source target crpr]} {
    error "report: no skew of $clock at $corner"
  }
  set skew [expr {$source + $target + $crpr}]
  return [list $earliest $latest $skew "$latency\n$skew_text"]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Taps and fillers are no cells of the design, and macros count by area only
proc cell_figures {} {
  set block [ord::get_db_block]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match $::slvt_pattern [$master getName]]} {
      incr slvt_cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $cells $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt_cells / $cells}]]
}

# ----------------------------------------------------------------------------
# Rule markers
# ----------------------------------------------------------------------------

# A clean route writes no marker into its report, or no report at all
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [llength [regexp -all -inline -line {^\s*violation type} $text]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Writes STAGE_summary.rpt with the figures of the stage, and the paths,
# clock skew and insertion behind them, under the constraints in effect
# (label). The constraints are not read again here: a second read of the
# same files at another period left up to 4 ps of the first. Sign-off's
# modes are timed on the final layout by timing.tcl, a session each.
# Extra lines are {label value unit}.
proc report_stage {stage label parasitics {extra {}}} {
  set prefix $::report_dir/$stage
  set lines {}

  uplevel #0 $parasitics
  lassign [scene_slack slow max] setup_wns setup_tns
  lassign [scene_slack fast min] fast_hold fast_hold_tns
  lassign [scene_slack slow min] slow_hold slow_hold_tns
  tee -file ${prefix}_timing.rpt -quiet {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  tee -file ${prefix}_hold.rpt -quiet {
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
  }
  set clock_lines {}
  set clock_text {}
  foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
      lassign [clock_figures $corner $clock] earliest latest skew text
      append clock_text "Corner $corner\n$text\n"
      lappend clock_lines [list "$clock insertion at $corner" [format "%.1f-%.1f" $earliest $latest] ps]
      lappend clock_lines [list "$clock skew at $corner" [format "%.1f" $skew] ps]
    }
  }
  set channel [open ${prefix}_clock.rpt w]
  puts -nonewline $channel $clock_text
  close $channel

  lassign [cell_figures] cells cell_area macro_area utilization slvt_share

  set summary [open ${prefix}_summary.rpt w]
  puts $summary "Layout constraints at $label"
  puts $summary [format "%-32s %10.1f ps"  "setup WNS at SS"             $setup_wns]
  puts $summary [format "%-32s %10.1f ps"  "setup TNS at SS"             $setup_tns]
  puts $summary [format "%-32s %10.1f ps"  "hold WNS at FF"              $fast_hold]
  puts $summary [format "%-32s %10.1f ps"  "hold TNS at FF"              $fast_hold_tns]
  puts $summary [format "%-32s %10.1f ps"  "hold WNS at SS"              $slow_hold]
  puts $summary [format "%-32s %10.1f ps"  "hold TNS at SS"              $slow_hold_tns]
  foreach line [concat $clock_lines $extra] {
    lassign $line label value unit
    puts $summary [format "%-32s %10s %s" $label $value $unit]
  }
  puts $summary [format "%-32s %10d"       "cells"                       $cells]
  puts $summary [format "%-32s %10.1f um2" "cell area"                   $cell_area]
  puts $summary [format "%-32s %10.1f um2" "macro area"                  $macro_area]
  puts $summary [format "%-32s %10.1f %%"  "utilization"                 $utilization]
  puts $summary [format "%-32s %10.1f %%"  "SLVT share"                  $slvt_share]
  close $summary

  set channel [open ${prefix}_summary.rpt]
  puts "$stage summary:\n[read $channel]"
  close $channel
  if {$slvt_share > 100.0 * $::max_slvt_share} {
    puts [format "%s: SLVT share %.1f %% is over %.1f %%" $stage $slvt_share [expr {100.0 * $::max_slvt_share}]]
  }
}
