# ----------------------------------------------------------------------------
# trim_rows.tcl  Short row pieces between the tables and the planes
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $flow_dir/2_0_floorplan.odb
set block [ord::get_db_block]

# In the smaller core the table row ends 1 to 2 um west of the keep-out,
# and the west plane column stands just east of it, so every row beside the
# keep-out keeps a piece of 13 to 14 um between the two halos. Rows that
# short get no taps, so the pieces go with their taps, as the base cuts the
# pieces beside the keep-out. The strip stays free for the buses that pass
# the keep-out.
set min_row [ord::microns_to_dbu $min_row_width]
set removed_rows 0
set removed_cells 0
set removed_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $min_row || !$trim_short_rows} {
    continue
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && [$master getName] ne $tap_master} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "trim rows: $removed_rows row pieces under $min_row_width um removed with $removed_cells taps"

# The pieces become placement blockages, joined where they stack, so that
# later stages see the strip as closed and not as free sites
set blockages 0
set stacks {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $removed_boxes]] {
  lassign $box x1 y1 x2 y2
  set last [lindex $stacks end]
  if {$last ne "" && [lindex $last 0] == $x1 && [lindex $last 2] == $x2 && [lindex $last 3] == $y1} {
    lset stacks end 3 $y2
  } else {
    lappend stacks $box
  }
}
foreach box $stacks {
  odb::dbBlockage_create $block {*}$box
  incr blockages
}
puts "trim rows: $blockages placement blockages over the removed pieces"

write_db $flow_dir/2_1_trimmed.odb
