# ----------------------------------------------------------------------------
# odb_name.tcl  Block name of a hand-off database
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "odb name: $::env(ODB_FILE) holds no block"
}

set out [open $::env(ODB_NAME_FILE) w]
puts $out "[file normalize $::env(ODB_FILE)] [$block getName]"
close $out
