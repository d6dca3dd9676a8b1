# ----------------------------------------------------------------------------
# check_place.tcl  Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
file mkdir $report_dir

# Reports of the last run go first, since the grid check writes its report
# only on a fault
file delete -force $report_dir/check_place.txt {*}[glob -nocomplain $report_dir/power_grid_*.rpt]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_db $flow_dir/3_place.odb

set block   [ord::get_db_block]
set results {}
set failed  0

proc record {check fault detail} {
  global results failed
  if {$fault} {
    lappend results "FAIL  $check  $detail"
    incr failed
  } else {
    lappend results "PASS  $check  $detail"
  }
}

# A report that the tool did not write, or that holds a line, is a fault: a
# clean run of these commands prints nothing.
proc printed_lines {check command} {
  global report_dir
  set path $report_dir/$check.log
  file delete -force $path
  if {[catch {tee -file $path -quiet $command} message]} {
    return [list "could not run: $message"]
  }
  if {![file exists $path]} {
    return [list "wrote no report"]
  }
  set channel [open $path]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set lines [printed_lines read_sdc "read_sdc $sdc_file"]
record constraints_match [llength $lines] [expr {[llength $lines] ? [lindex $lines 0] : "every name matched"}]

set lines [printed_lines check_setup "check_setup -verbose"]
record constraints_complete [llength $lines] [expr {[llength $lines] ? [lindex $lines 0] : "no unconstrained endpoint or port"}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set lines [printed_lines check_placement "check_placement -verbose"]
record placement_legal [llength $lines] [expr {[llength $lines] ? [lindex $lines 0] : "every cell is legal"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set macros  [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend faults "no macro in the design"
}
record macros_legal [llength $faults] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros inside the die, unturned, apart"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
record supply_pins [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "$supply_pins supply pins on their nets"}]

foreach net [list $power_net $ground_net] {
  set fault [catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]
  record supply_grid_$net $fault [expr {$fault ? "$message, faults in power_grid_$net.rpt" : "connected"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open $report_dir/check_place.txt w]
puts $channel [join $results "\n"]
close $channel
puts [join $results "\n"]
if {$failed} {
  error "check_place: $failed of [llength $results] checks failed"
}
