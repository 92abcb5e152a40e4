# ROW SPACE
# Free stretches of the rows for cells that are placed by script before
# detailed placement. Taps, hard blockages and the cells taken here block a
# stretch. Every other cell is still where global placement left it, and
# detailed placement moves it round the fixed cells.
proc row_space_init {block} {
  global row_space_rows row_space_blocked
  set row_space_rows {}
  set row_space_blocked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_space_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      row_space_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      row_space_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc row_space_block {x0 y0 x1 y1} {
  global row_space_rows row_space_blocked
  dict for {y segments} $row_space_rows {
    set height [[[lindex $segments 0 2] getSite] getHeight]
    if {$y < $y1 && $y + $height > $y0} {
      dict lappend row_space_blocked $y [list $x0 $x1]
    }
  }
}

# Returns {row x} for the site-aligned stretch of the given width whose
# centre lies nearest to (x, y), all in database units.
proc row_space_find {x y width} {
  global row_space_rows row_space_blocked
  set best {}
  set best_distance inf
  foreach row_y [lsort -integer [dict keys $row_space_rows]] {
    foreach segment [dict get $row_space_rows $row_y] {
      lassign $segment row_x0 row_x1 row
      set site [[$row getSite] getWidth]
      set centre_y [expr {$row_y + [[$row getSite] getHeight] / 2}]
      if {abs($centre_y - $y) >= $best_distance} {
        continue
      }
      set blocked {}
      if {[dict exists $row_space_blocked $row_y]} {
        set blocked [lsort -integer -index 0 [dict get $row_space_blocked $row_y]]
      }
      set gap_start $row_x0
      foreach interval [concat $blocked [list [list $row_x1 $row_x1]]] {
        lassign $interval blocked_x0 blocked_x1
        set gap_end [expr {min($blocked_x0, $row_x1)}]
        set left [expr {max($gap_start, min($x - $width / 2, $gap_end - $width))}]
        set left [expr {$row_x0 + (($left - $row_x0 + $site - 1) / $site) * $site}]
        if {$left + $width <= $gap_end} {
          set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $left]
          }
        }
        set gap_start [expr {max($gap_start, $blocked_x1)}]
      }
    }
  }
  return $best
}

# Places the cells side by side from x on the row, fixed and facing as the
# row does, and takes their stretch. These cells are made dont_touch, which
# global_connect skips (ODB-0383), so their supply pins are joined here.
proc row_space_place {row x cells} {
  set block [$row getBlock]
  set y [[$row getBBox] yMin]
  set start $x
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
  }
  row_space_block $start $y $x [expr {$y + 1}]
}
