# ----------------------------------------------------------------------------
# gate_timing.tcl  Macro gate enables at SS, port-fed table pins at FF
# ----------------------------------------------------------------------------

# Runs in the router on a final layout, one corner a session as sign-off
# times it: GATE_CORNER SS gives the setup slack of every macro clock gate's
# enable, FF the hold slack of every tint table pin that the pixel port
# feeds. GATE_DB and GATE_SPEF name the layout, GATE_REPORT the table.
source flow/session.tcl
set_thread_count $::env(THREADS)

set corner $::env(GATE_CORNER)
read_libraries $corner
read_db $::env(GATE_DB)
source $platform_dir/setRC.tcl
read_signoff_constraints constraints/func.sdc $::env(GATE_SPEF)

set report [open $::env(GATE_REPORT) w]
set rows 0

# ----------------------------------------------------------------------------
# Macro gate enables
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  puts $report [format "%-48s %9s  %s" "macro gate enable" "setup ps" "from"]
  foreach pin [get_pins -hierarchical *_gate.u_icg/ENA] {
    if {![string match *.u_ram.* [get_full_name $pin]]} {
      continue
    }
    set path [find_timing_paths -to $pin -group_path_count 1]
    if {[llength $path] == 0} {
      error "gate timing: no path to [get_full_name $pin]"
    }
    puts $report [format "%-48s %9.1f  %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    incr rows
  }
  if {$rows != 20} {
    error "gate timing: $rows macro gate enables, 20 expected"
  }
  set expected 20
}

# ----------------------------------------------------------------------------
# Port-fed table pins
# ----------------------------------------------------------------------------

if {$corner eq "FF"} {
  puts $report [format "%-48s %9s  %s" "table pin fed from the pixel port" "hold ps" "from"]
  foreach pin [get_pins -hierarchical u_tint.g_table*u_macro/*] {
    if {[get_property $pin direction] ne "input" || [string match */clk [get_full_name $pin]]} {
      continue
    }
    set path [find_timing_paths -from [get_ports pix_*] -to $pin -path_delay min -group_path_count 1]
    if {[llength $path] == 0} {
      continue
    }
    puts $report [format "%-48s %9.1f  %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    incr rows
  }
  set expected 1
}

close $report
if {$rows < $expected} {
  error "gate timing: $rows rows at $corner, at least $expected expected"
}
puts "gate timing: $rows rows at $corner in $::env(GATE_REPORT)"
