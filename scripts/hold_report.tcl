# ----------------------------------------------------------------------------
# hold_report.tcl  Hold endpoints and hold cells by class
# ----------------------------------------------------------------------------

source flow/session.tcl
set_thread_count $::env(THREADS)

# Endpoints are counted under the tree stage's margin unless HOLD_MARGIN
# names another
set out_path $::env(HOLD_REPORT)
set margin   $cts_hold_margin
if {[info exists ::env(HOLD_MARGIN)]} {
  set margin $::env(HOLD_MARGIN)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries FF

# The tree checkpoint is the design before hold repair, timed on placement
# parasitics as the repair sees it; the final layout is timed on its SPEF.
read_db $::env(HOLD_DB)
source $platform_dir/setRC.tcl
proc load_parasitics {} {
  if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
  } else {
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
}

# Parasitics come before and after the constraints, since the port budgets
# count from the mean clock arrival. HOLD_AIM=stored keeps the timing aim
# that the database was built with.
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
if {![info exists ::env(HOLD_AIM)] || $::env(HOLD_AIM) ne "stored"} {
  run_hook constraints
}
load_parasitics

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The start tells port inputs from register paths at flop data pins
proc pin_class {pin_name {from_port 0}} {
  if {[string first / $pin_name] < 0} {
    return "output port"
  }
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  set master [[$inst getMaster] getName]
  set pin [file tail $pin_name]
  if {$master eq $::table_master} {
    return "table input"
  }
  if {$master eq $::plane_master} {
    return "plane input"
  }
  if {$pin eq "SI"} {
    return "scan link"
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  return [expr {$from_port ? "port input" : "flop data"}]
}

set classes {"scan link" "table input" "plane input" "port input" "flop data" "scan enable" "output port"}
foreach class $classes {
  set endpoints($class) 0
  set short($class)     0
  set worst($class)     ""
  set cells($class)     0
}

# ----------------------------------------------------------------------------
# Endpoints at FF
# ----------------------------------------------------------------------------

with_output_to_variable text {
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format summary -digits 2
}
foreach line [split $text \n] {
  if {![regexp {^(\S+)(?: \(\S+\))?\s+(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s*$} $line -> start pin slack]} {
    continue
  }
  set class [pin_class $pin [expr {[string first / $start] < 0}]]
  incr endpoints($class)
  if {$slack < $margin} {
    incr short($class)
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
  }
}

# ----------------------------------------------------------------------------
# Hold cells by the endpoints they feed
# ----------------------------------------------------------------------------

# A hold cell may feed another, so the chain is followed to its ends
proc hold_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend found {*}[hold_loads [$pin getNet]]
        }
      }
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# A hold chain that starts at a port's input buffer serves a port input
proc from_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {![regexp {^(hold|input)} [$driver getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set hold_total 0
set hold_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  set loads [hold_loads $net]
  set class [expr {[llength $loads] ? [pin_class [lindex $loads 0] [from_port $inst]] : "flop data"}]
  incr cells($class)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $out_path w]
puts $channel [format "%-12s %9s %9s %9s %9s" class endpoints "under" "worst" "cells"]
puts $channel [format "%-12s %9s %9s %9s %9s" "" "" "[format %.0f $margin] ps" "ps" ""]
foreach class $classes {
  set worst_text [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
  puts $channel [format "%-12s %9d %9d %9s %9d" $class $endpoints($class) $short($class) $worst_text $cells($class)]
}
puts $channel [format "hold cells %d, %.1f um2" $hold_total $hold_area]
close $channel

set channel [open $out_path]
puts [read $channel]
close $channel
