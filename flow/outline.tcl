# ----------------------------------------------------------------------------
# outline.tcl  Outline, pin and upper-grid shapes of a block
# ----------------------------------------------------------------------------

# A layout that takes another's slot reads these from the other's database
# and compares its own against them. Every figure is in database units.
set outline_grid_layers {M7 V7 M8 V8 M9}

proc box_text {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Die, core and rows
proc outline_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]]
  }
  return [lsort $rows]
}

# Every pin shape with its layer and status
proc outline_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] {*}[box_text $box]]
      }
    }
  }
  return [lsort $pins]
}

# Supply shapes on the upper layers, vias by their cut layer
proc outline_grid {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers {}
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
              lappend layers [$layer getName]
            }
          }
          set layer [lindex $layers 0]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        if {$layer in $::outline_grid_layers} {
          lappend shapes [list [$net getName] $layer {*}[box_text $sbox]]
        }
      }
    }
  }
  return [lsort $shapes]
}

proc outline_of {block} {
  return [dict create \
    die  [box_text [$block getDieArea]] \
    core [box_text [$block getCoreArea]] \
    rows [outline_rows $block] \
    pins [outline_pins $block] \
    grid [outline_grid $block]]
}
