source flow/settings.tcl

set block_lef $::env(TRIAL_LEF)
set band_choice [expr {[info exists ::env(TRIAL_BAND)] ? $::env(TRIAL_BAND) : 10}]
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/lef_trial"}]
if {![file readable $block_lef]} {
  error "lef_trial: cannot read $block_lef"
}
file mkdir $trial_dir

# TOP LEVEL
# The top is as wide as the block, with a margin above and below it for the
# pins. The block sits at the origin in x, so its M7 tracks are the top's.
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $block_lef
set master [[ord::get_db] findMaster eie_engine]
if {$master eq "NULL"} {
  error "lef_trial: $block_lef has no eie_engine macro"
}
set top_netlist $trial_dir/lef_trial_top.v
set output [open $top_netlist w]
puts $output "module lef_trial_top ();\n  eie_engine block ();\nendmodule"
close $output
read_verilog $top_netlist
link_design lef_trial_top

set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
# The margin is a multiple of 0.048 um, as the block's y origin must be.
set margin 2.88
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $site -die_area "0 0 $width $top_height" -core_area "0 0 $width $top_height"
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name block -location "0 $margin" -orientation R0

# BANDS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set pitch [$m7 getPitchX]
set half_width [expr {[$m7 getWidth] / 2}]
set origin [lindex [[$block findTrackGrid $m7] getGridX] 0]
set band_width [expr {$m7_band_tracks * $pitch}]
set band_count [expr {([$master getWidth] + $band_width - 1) / $band_width}]
if {$band_choice eq "all"} {
  set bands {}
  for {set band 0} {$band < $band_count} {incr band} {
    lappend bands $band
  }
} elseif {[string is integer -strict $band_choice] && $band_choice >= 0 && $band_choice < $band_count} {
  set bands [list $band_choice]
} else {
  error "lef_trial: TRIAL_BAND is $band_choice, not all or a band from 0 to [expr {$band_count - 1}]"
}

# NETS ON THE RESERVED TRACKS
# One two-pin net for each reserved track, pinned on M7 at the north and
# south edges of the top.
set top_edge [[$block getDieArea] yMax]
set length [ord::microns_to_dbu $pin_length]
set reserved {}
set nets {}
set track_band {}
set band_tracks {}
foreach band $bands {
  for {set track [expr {($band + 1) * $m7_band_tracks - $m7_reserved_tracks}]} \
      {$track < ($band + 1) * $m7_band_tracks} {incr track} {
    set x [expr {$origin + $track * $pitch}]
    # The east edge cuts the last band short.
    if {$x + $half_width > [$master getWidth]} {
      break
    }
    lappend reserved $x
    dict set track_band $x $band
    dict incr band_tracks $band
    set net [odb::dbNet_create $block track_$track]
    lappend nets $net
    foreach side {north south} {
      set bterm [odb::dbBTerm_create $net track_${track}_$side]
      $bterm setIoType [expr {$side eq "north" ? "INPUT" : "OUTPUT"}]
      set pin [odb::dbBPin_create $bterm]
      set low [expr {$side eq "north" ? $top_edge - $length : 0}]
      odb::dbBox_create $pin $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] [expr {$low + $length}]
      $pin setPlacementStatus FIRM
    }
  }
  if {![dict exists $band_tracks $band]} {
    error "lef_trial: band $band has no reserved track inside the block"
  }
}
set band_names [expr {[llength $bands] > 1 ? "bands [lindex $bands 0] to [lindex $bands end]" : "band $bands"}]
puts "lef_trial: [llength $nets] nets on the reserved tracks of $band_names, x [ord::dbu_to_microns [lindex $reserved 0]] to [ord::dbu_to_microns [lindex $reserved end]] um"

# GLOBAL ROUTE
# Only the router's gcell grid is used, so it gets no congestion iterations.
# Its tables still give the M7 resources that it sees over the block.
set_routing_layers -signal M2-M7
tee -variable global_log {global_route -verbose -allow_congestion -congestion_iterations 0}
if {![regexp -line {^M7\s+Vertical\s+(\d+)\s+(\d+)} $global_log -> resources derated]} {
  error "lef_trial: no M7 row in the global router's resources table"
}
if {![regexp -line {^M7\s+\d+\s+(\d+)\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)$} $global_log -> demand overflow]} {
  error "lef_trial: no M7 row in the global router's congestion report"
}
puts "lef_trial: global route M7 resources $resources ($derated derated), demand $demand, overflow $overflow"

# GCELL COLUMNS
# The columns are cut to one M7 pitch, so that a straight guide holds its own
# track and no other. The router prices the obstruction at its drawn width,
# because the kit sets USEMINSPACING OBS OFF, and in wider columns it moved
# the nets of a window's outer tracks to the next band, although its DRC check
# reads DESIGNRULEWIDTH and passes those tracks.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "lef_trial: the global router left no gcell grid"
}
set die [$block getDieArea]
set rows [$grid getGridY]
set row_height [expr {[lindex $rows 1] - [lindex $rows 0]}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $pitch - 1) / $pitch}] $pitch
$grid addGridPatternY [$die yMin] [llength $rows] $row_height
set columns [$grid getGridX]
lappend columns [$die xMax]
puts "lef_trial: [llength [$grid getGridX]] gcell columns of [ord::dbu_to_microns $pitch] um, [llength $rows] rows of [ord::dbu_to_microns $row_height] um"

# STRAIGHT GUIDES
# Each net is guided on M7 in the column of its own track, from edge to edge,
# as a chip flow's own guides for the nets across the block would be.
grt::clear_route_guides
set guides $trial_dir/straight.guide
set output [open $guides w]
foreach net $nets x $reserved {
  set index [$grid getXIdx $x]
  set column [lindex $columns $index]
  set next [lindex $columns $index+1]
  if {$x < $column || $x >= $next || $next - $column > $pitch} {
    error "lef_trial: the gcell column from $column to $next does not hold x $x alone"
  }
  puts $output "[$net getName]\n(\n$column 0 $next $top_edge M7\n)"
}
close $output
read_guides $guides

# DETAILED ROUTE
# The router stops after five passes, because on a faulty LEF it went on
# repairing for over an hour on one band. Fewer passes can only leave more
# markers, never fewer.
set markers $trial_dir/drc.rpt
file delete $markers
detailed_route -output_drc $markers -verbose 0 -droute_end_iter 5
if {![file exists $markers]} {
  error "lef_trial: the detailed router wrote no $markers"
}
set source [open $markers]
set report [read $source]
close $source
set violations [regexp -all {violation type} $report]
set boxes [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report]
if {[llength $boxes] != 5 * $violations} {
  error "lef_trial: [expr {[llength $boxes] / 5}] boxes for $violations markers in $markers"
}
set band_markers {}
set band_microns [ord::dbu_to_microns $band_width]
foreach {match x_low y_low x_high y_high} $boxes {
  set band [expr {min($band_count - 1, max(0, int(($x_low + $x_high) / 2 / $band_microns)))}]
  dict incr band_markers $band
}

# TRACKS TAKEN
# A net crosses the block on the M7 segment that spans the block's height.
set block_low [ord::microns_to_dbu $margin]
set block_high [expr {$block_low + [$master getHeight]}]
set faults {}
set taken {}
set band_taken {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $nets x $reserved {
  set band [dict get $track_band $x]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "[$net getName] is not routed"
    continue
  }
  set crossing ""
  set layers {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {$layer eq "M7" && [$shape yMin] <= $block_low && [$shape yMax] >= $block_high} {
        set crossing [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  if {$crossing eq ""} {
    lappend faults "[$net getName] does not cross the block on one M7 segment"
  } elseif {![dict exists $track_band $crossing] || [dict get $track_band $crossing] != $band} {
    lappend faults "[$net getName] crosses at x [ord::dbu_to_microns $crossing] um, off the reserved tracks of band $band"
  } else {
    lappend taken $crossing
    dict lappend band_taken $band $crossing
  }
  if {[llength $bands] == 1} {
    puts "lef_trial: [$net getName] on [join $layers {, }], crossing at x [expr {$crossing eq "" ? "none" : [ord::dbu_to_microns $crossing]}] um"
  }
}
set crossings [llength $taken]
set taken [lsort -integer -unique $taken]
if {[llength $taken] < $crossings} {
  lappend faults "[expr {$crossings - [llength $taken]}] nets share a track with another"
}
if {$violations > 0} {
  lappend faults "$violations DRC markers in $markers"
}

# RESULT BY BAND
set failing {}
foreach band $bands {
  set tracks [dict get $band_tracks $band]
  set routed [expr {[dict exists $band_taken $band] ? [llength [lsort -unique [dict get $band_taken $band]]] : 0}]
  set band_violations [expr {[dict exists $band_markers $band] ? [dict get $band_markers $band] : 0}]
  set verdict pass
  if {$routed < $tracks || $band_violations > 0} {
    set verdict fail
    lappend failing $band
  }
  puts "lef_trial: band $band, $tracks tracks, $routed routed, $band_violations DRC markers, $verdict"
}
puts "lef_trial: [llength $taken] of [llength $reserved] reserved tracks taken, $violations DRC markers, [expr {[llength $bands] - [llength $failing]}] of [llength $bands] bands pass"
if {[llength $faults]} {
  foreach fault $faults {
    puts "lef_trial: $fault"
  }
  error "lef_trial: [llength $faults] faults, [llength $failing] of [llength $bands] bands fail"
}
