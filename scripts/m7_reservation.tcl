set reserved_fraction [expr {1.0 / 3}]
set min_periods 20             ;# repeats across the block, not a few wide bands

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "ok $name: $detail"
  } else {
    puts "bad $name: $detail"
    incr failures
  }
}

# DATABASE
# The database comes from CHECK_DB, or from openroad -db when that is unset.
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
  if {![file readable $database]} {
    puts "FAIL m7_reservation: cannot read $database"
    exit 1
  }
  if {[catch {read_db $database} message]} {
    puts "FAIL m7_reservation: $database is not a database ($message)"
    exit 1
  }
}
if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL m7_reservation: no database, set CHECK_DB or pass -db"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitchX]
set half_width [expr {[$m7 getWidth] / 2}]

# TRACK GRID
# The floorplan leaves the reserved tracks out of the M7 grid, so a reserved
# track is a place on the layer's pitch that the grid does not hold.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
  puts "FAIL m7_reservation: M7 has no vertical track grid"
  exit 1
}
set origin ""
set steps {}
for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
  lassign [$grid getGridPatternX $index] first count step
  if {$origin eq "" || $first < $origin} {
    set origin $first
  }
  lappend steps $step
}
set steps [lsort -unique -integer $steps]
set positions [lsort -unique -integer [$grid getGridX]]
set off_pitch 0
foreach x $positions {
  if {($x - $origin) % $pitch} {
    incr off_pitch
  }
}
result [expr {[llength $steps] == 1 && [lindex $steps 0] % $pitch == 0 && $off_pitch == 0}] grid \
  "[llength $positions] tracks on pitch [ord::dbu_to_microns $pitch] um, repeat steps {$steps}, $off_pitch off pitch"

set first_track [expr {int(ceil(double([$die xMin] + $half_width - $origin) / $pitch))}]
set last_track [expr {([$die xMax] - $half_width - $origin) / $pitch}]
set open {}
foreach x $positions {
  dict set open [expr {($x - $origin) / $pitch}] 1
}
set reserved {}
set mask {}
for {set track $first_track} {$track <= $last_track} {incr track} {
  set blocked [expr {![dict exists $open $track]}]
  lappend mask $blocked
  if {$blocked} {
    dict set reserved $track 1
  }
}
set track_count [llength $mask]
set reserved_count [dict size $reserved]
result [expr {$reserved_count > 0}] reserved_total \
  [format "%d of %d tracks reserved (%.2f%%)" $reserved_count $track_count \
    [expr {100.0 * $reserved_count / $track_count}]]

# EVEN SPREAD
# Every window of one period, at every start across the die, must hold a
# third of its tracks within one track.
set period [expr {[lindex $steps end] / $pitch}]
set wanted [expr {$period * $reserved_fraction}]
result [expr {$period >= 3 && $period * $min_periods <= $track_count}] period \
  "period $period tracks, [expr {$track_count / max($period, 1)}] periods across the die, at least $min_periods needed"

set window [tcl::mathop::+ {*}[lrange $mask 0 [expr {$period - 1}]]]
set fewest $window
set most $window
for {set start 1} {$start + $period <= $track_count} {incr start} {
  set window [expr {$window - [lindex $mask [expr {$start - 1}]] + [lindex $mask [expr {$start + $period - 1}]]}]
  set fewest [expr {min($fewest, $window)}]
  set most [expr {max($most, $window)}]
}
result [expr {$fewest >= $wanted - 1 && $most <= $wanted + 1}] spread \
  [format "each window of %d tracks holds %d to %d reserved, %.1f wanted" $period $fewest $most $wanted]

# ROUTED SIGNALS
# Every signal wire and via shape on M7 is tested against the footprint of
# the reserved tracks. Supply straps are left to the floorplan check.
proc m7_boxes {shape} {
  global m7
  if {![$shape isVia]} {
    if {[$shape getTechLayer] eq $m7} {
      return [list [list [$shape xMin] [$shape xMax]]]
    }
    return {}
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $boxes
}

proc on_reserved {x_min x_max} {
  global origin pitch half_width reserved
  set low [expr {int(floor(double($x_min - $half_width - $origin) / $pitch)) + 1}]
  set high [expr {int(ceil(double($x_max + $half_width - $origin) / $pitch)) - 1}]
  for {set track $low} {$track <= $high} {incr track} {
    if {[dict exists $reserved $track]} {
      return 1
    }
  }
  return 0
}

set routed_nets 0
set m7_shapes 0
set hits 0
set hit_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        lappend boxes {*}[m7_boxes [odb::dbWirePathShape_shape_get $path_shape]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach box $boxes {
    incr m7_shapes
    if {[on_reserved {*}$box]} {
      incr hits
      dict set hit_nets [$net getName] 1
    }
  }
}

if {$routed_nets == 0} {
  puts "note: no signal net is routed, so only the track grid was checked"
} else {
  result [expr {$hits == 0}] signals \
    "$hits of $m7_shapes M7 shapes of $routed_nets routed nets on reserved tracks [lrange [dict keys $hit_nets] 0 4]"
}

set scope [expr {$routed_nets ? "grid and routing" : "grid only, unrouted"}]
if {$failures} {
  puts "FAIL m7_reservation: $failures of the checks above failed ($scope)"
  exit 1
}
puts [format "PASS m7_reservation: %.2f%% of M7 reserved, %d to %d in every %d tracks (%s)" \
  [expr {100.0 * $reserved_count / $track_count}] $fewest $most $period $scope]
