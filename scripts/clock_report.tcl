# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion and skew per corner and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl

# CLOCK_STEM and CLOCK_DIR name another layout than the frozen base, as the
# stem of its database and parasitics and the folder of its reports
set clock_stem $flow_dir/6_final
set clock_dir  $report_dir
if {[info exists ::env(CLOCK_STEM)]} {
  set clock_stem $::env(CLOCK_STEM)
  set clock_dir  $::env(CLOCK_DIR)
}
file mkdir $clock_dir

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
if {![info exists corner_libs($corner)]} {
  error "clock report: no libraries for corner $corner"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $clock_stem.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Register and macro clock pins, and the clock pins of the clock gates. A
# plane's write clock has no output arc, so it is not among the registers'.
proc clock_pins {} {
  set pins [all_registers -edge_triggered -clock_pins]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach master [array names ::macro_clock_pins] {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin_name $::macro_clock_pins($master) {
        set pin [get_pins -quiet "[get_full_name $inst]/$pin_name"]
        if {$pin ne "" && [get_full_name $pin] ni $names} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A macro gate is a clock gate whose output reaches a macro clock pin
# through buffers alone
proc drives_macro_clock {pin depth} {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set master [get_property [$load instance] ref_name]
    if {[info exists ::macro_clock_pins($master)]} {
      return 1
    }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      set output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"]
      if {$output ne "" && [drives_macro_clock $output [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set macro_gates {}
foreach pin [get_pins -hierarchical */GCLK] {
  if {[drives_macro_clock $pin 3]} {
    lappend macro_gates [get_full_name [$pin instance]]
  }
}

proc pin_kind {pin} {
  set master [get_property [$pin instance] ref_name]
  if {[info exists ::macro_clock_pins($master)]} {
    return macro
  }
  if {[string match ICG* $master]} {
    if {[get_full_name [$pin instance]] in $::macro_gates} {
      return "macro_gate"
    }
    return gate
  }
  return register
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# One mode a session, with the parasitics read before and after the
# constraints. The slew column is for reading only: sign-off judges the
# clock-pin slew, and the constraints set no clock-path transition limit.
read_spef $clock_stem.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
run_hook constraints
read_spef $clock_stem.spef

set table [open $clock_dir/clock_report_${corner}_$mode.txt w]
set header [format "%-6s %-6s %-9s %-9s %6s %9s %9s %8s %8s  %s" \
  mode corner clock kind pins "ins min" "ins max" skew slew "worst slew pin"]
puts $table $header
puts $header

# A spare flop's clock is tied low until a fix takes it into the tree
source flow/spare_settings.tcl
set failures 0
set spares   0
set stopped  {}
set arrivals {}
set worst    {}
foreach pin [clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [string match ${spare_prefix}_* [get_full_name [$pin instance]]]} {
    incr spares
    continue
  }
  # In shift a macro gate's enable is held low, so its macro takes no clock
  if {[llength $clocks] == 0 && $mode eq "shift" && [pin_kind $pin] eq "macro" && [llength $macro_gates] > 0} {
    lappend stopped [get_full_name $pin]
    continue
  }
  if {[llength $clocks] != 1} {
    puts "clock report: [get_full_name $pin] has [llength $clocks] clocks in $mode"
    incr failures
    continue
  }
  set key [list [get_property [lindex $clocks 0] name] [pin_kind $pin]]
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    puts "clock report: no arrival or slew at [get_full_name $pin] in $mode"
    incr failures
    continue
  }
  dict lappend arrivals $key $arrival
  if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slew [get_full_name $pin]]
  }
}

foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set times [dict get $arrivals $key]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  lassign [dict get $worst $key] slew slew_pin
  set line [format "%-6s %-6s %-9s %-9s %6d %9.1f %9.1f %8.1f %8.1f  %s" \
    $mode $corner $clock $kind [llength $times] $earliest $latest [expr {$latest - $earliest}] $slew $slew_pin]
  puts $table $line
  puts $line
}
if {$spares > 0} {
  set line "$mode   $corner   $spares spare flops with the clock tied low"
  puts $table $line
  puts $line
}

# Each macro clock pin and macro gate, with its lead on the registers' mean
if {[llength $macro_gates] > 0} {
  set registers [dict get $arrivals [list clk_core register]]
  set total 0.0
  foreach arrival $registers {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $registers]}]
  set line [format "%-6s %-6s register mean %.1f ps; %d macro gates, %d macro pins stopped by them" \
    $mode $corner $mean [llength $macro_gates] [llength $stopped]]
  puts $table $line
  puts $line
  foreach pin [clock_pins] {
    set kind [pin_kind $pin]
    if {$kind ni {macro macro_gate} || [get_full_name $pin] in $stopped} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set line [format "%-6s %-6s %-10s %9.1f %9.1f %8.1f  %s" $mode $corner $kind $arrival \
      [expr {$mean - $arrival}] [get_property $pin slew_max_rise] [get_full_name $pin]]
    puts $table $line
    puts $line
  }
}
close $table

if {$failures > 0} {
  puts "clock report: $failures faults at $corner in $mode"
  exit 1
}
