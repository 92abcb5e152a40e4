source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(KIT_DIR)]} {
  source flow/kit.tcl
}

# The session opens in shift mode. An exception stays once the SDC has set
# it, and the flow mode's hold exception on rst_n would hide the shift paths
# that start there.
set ::SIGNOFF_MODE shift
# PASSES
# The repair runs twice, each time in a session of its own. The first pass
# starts from the extracted routed database. Rerouting moves nets that the
# repair did not change (on route-3 a marker reroute of 2,375 nets left hold
# at -0.3 ps on an SRAM read register), so the second pass repairs what the
# extraction of the first pass's result reads and writes eco.odb. A second
# pass that changes no cell routes nothing.
if {![info exists eco_pass]} {
  set eco_pass 1
}
if {$eco_pass == 1} {
  set eco_in eco_input
  set eco_out eco_1
  set reports $stage_dir/reports
} else {
  set eco_in eco_1
  set eco_out eco
  set reports $stage_dir/reports/eco_2
}
open_corners $stage_dir/$eco_in.odb
set block [ord::get_db_block]
file mkdir $reports

# Same layers and adjustment as the global route stage, so that the new
# guides stay off M7.
set route_layers M2-M6
set_routing_layers -signal $route_layers -clock M4-M6
set_global_routing_layer_adjustment $route_layers 0.25

# PARASITICS
# Every net keeps its extracted parasitics until the repair changes it, and
# a changed net is then estimated from placement.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/$eco_in.spef
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] \
    [list [$master getName] [$master getWidth] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# SLEW AND CAPACITANCE
# The session opens in shift mode, whose slew checks cover the functional
# ones. Slew is repaired before any other edit, because once the resizer has
# changed a net it plans new buffer trees on global routes, and it stopped
# on a net whose route missed a pin (RSZ-0074).
read_built_sdc
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt
repair_design -slew_margin 5 -cap_margin 5

# SHIFT HOLD
# Shift hold comes before the functional mode. Shift mode adds the core
# clock to the input delays of scan_en and scan_mode, which OpenSTA cannot
# do once the functional mode has given those delays a reference pin, while
# the functional mode can follow shift mode in one session. OpenSTA passes
# no edge through a clock gate whose SE is held at 1, so scan_en is left
# free while shift hold is repaired, or every gated register would be
# untimed here (sign-off times them). That hid scan_in[14] to a wrapper
# register's SI on eco-2, which sign-off read at -1.5 ps.
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
report_worst_slack -min -digits 1

# Sign-off reads each corner alone and measures the port budgets from the
# register nearest the mean arrival at that corner, so each chain's first
# SI pin gets delay cells of its own until its hold reads 30 ps here. A 20 ps
# margin on every shift path cost 837 buffers on eco-2. scan_in is held
# constant in the functional mode.
set scan_in_cells 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -scenes $corner \
        -slack_max 30 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[string match */SI [get_full_name $pin]]} {
        dict set short [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $short]} {
    break
  }
  dict for {name pin} $short {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "scan_in_hold_$scan_in_cells" -net_name "scan_in_hold_$scan_in_cells"
    incr scan_in_cells
  }
}
puts "eco: $scan_in_cells delay cells behind the scan inputs"
report_worst_slack -min -digits 1
set_case_analysis 1 [get_ports scan_en]

# SETUP
# Vt swaps keep the footprint and the pins, so they are tried first, and
# sizing follows. Buffering and buffer removal stay off for the reason
# given above. The margin covers the change from placement estimates to
# routed parasitics on the changed nets.
set ::SIGNOFF_MODE func
read_built_sdc
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin 15 -sequence vt_swap -skip_last_gasp
repair_timing -setup -setup_margin 15 -sequence vt_swap,sizeup -skip_last_gasp
report_worst_slack -max -digits 1
report_tns -digits 1

# HOLD
# The margin covers the change from placement estimates to routed
# parasitics on the new nets.
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt

# LEGALIZATION
# Cells that kept their width are locked, so only new and resized cells
# move, and they are set back to PLACED after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  set width [lindex [dict get $start_cells $name] 1]
  if {[[$inst getMaster] getWidth] == $width && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A new cell that abutted a flop took the access point of its SE pin on
# route-3, and the router stopped with DRT-1231 on that untouched net. New
# and resized cells therefore keep one site from their neighbours.
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added 0
set swapped 0
set resized 0
set moved_resized 0
set moved_names {}
set moved_locked 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $start_cells $name] old_master width x y orient
  set moved [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]}]
  if {$master ne $old_master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_function
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_function
    if {$old_function eq $new_function} {
      incr swapped
    } else {
      incr resized
      dict set changed_cells $name 1
    }
  }
  if {$moved} {
    if {[[$inst getMaster] getWidth] == $width} {
      incr moved_locked
    } else {
      incr moved_resized
      lappend moved_names $name
      dict set changed_cells $name 1
    }
  }
}
set removed 0
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# REROUTE
# A net whose pins changed or moved loses its wires. Vt swaps keep theirs.
# Cells within 1.5 um of a new or resized cell, in its row and the rows
# beside it, have their nets routed again as well. On route-3 the router
# stopped with DRT-1231 on the SE pin of an untouched flop beside a new cell
# when it came to rip up that pin's old wires, even with one site between
# the cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 1.5]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set neighbours {}
dict for {name state} $changed_cells {
  set box [[$block findInst $name] getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach cell [dict get $rows $y] {
      lassign $cell x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        dict set neighbours $other 1
      }
    }
  }
}
puts "eco: [dict size $neighbours] cells beside the changed ones"

# With every other net routed in detail, the global router routes only the
# nets without wires and leaves the guides of the others as they are.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[dict exists $changed_cells $owner]
          || ([dict exists $neighbours $owner] && [$net getSigType] ne "CLOCK")} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# A pass that changed no net routes nothing.
if {$touched} {
  global_route -verbose -congestion_report_file $reports/eco_congestion.rpt
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
set changes [open $reports/eco_changes.rpt w]
puts $changes "cells_vt_swapped $swapped"
puts $changes "cells_resized $resized"
puts $changes "cells_added $added"
puts $changes "cells_removed $removed"
puts $changes "resized_cells_moved $moved_resized"
puts $changes "unchanged_cells_moved $moved_locked"
puts $changes "nets_changed $touched"
puts $changes "nets_rerouted $unrouted"
close $changes

# A resized cell that legalization moved is listed for the frozen placement
# check of an ECO level, which names every moved cell.
set moved_list [open $reports/eco_moved_cells.txt w]
puts -nonewline $moved_list [join [lsort $moved_names] \n]
close $moved_list
puts "eco: $swapped swapped, $resized resized, $added added, $removed removed, $unrouted nets to route"
if {$removed || $moved_locked} {
  error "eco: $removed cells removed and $moved_locked unchanged cells moved"
}

if {$touched} {
  # DETAILED ROUTE
  # Nets that kept their wires stay as they are in the first iterations, and
  # the router only reroutes them later where a marker lies on them.
  # On route-3 the router stopped three times with DRT-1231 on the SE pin of a
  # flop that the repair had not touched, on a net that kept its wires, with no
  # new cell within 13 um (read on the database before detailed routing). Why
  # the pin lost its access point was not found. Such a net loses its wires,
  # the global router routes it again, and the detailed route starts over. A
  # net named twice, a ninth round or any other error stops the stage.
  # tee reads the flags of the command it runs as its own, so the router's
  # call is wrapped in a procedure without arguments.
  proc eco_detailed_route {} {
    global reports
    detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_drc.rpt
  }
  set access_nets {}
  for {set round 1} {1} {incr round} {
    set route_log $reports/eco_route_$round.log
    if {![catch {tee -file $route_log eco_detailed_route} message]} {
      break
    }
    if {![file exists $route_log]} {
      error "eco: detailed route round $round wrote no log: $message"
    }
    set log [open $route_log]
    set text [read $log]
    close $log
    if {$round > 8 || ![regexp {DRT-1231\] Pin (\S+)/(\w+) does not have access point} $text -> inst_name pin_name]} {
      error "eco: detailed route round $round: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco: DRT-1231 names $inst_name/$pin_name, which the database does not hold"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: DRT-1231 on $inst_name/$pin_name, whose net has no wires to remove"
    }
    puts "eco: DRT-1231 on $inst_name/$pin_name, net [$net getName] routed again"
    lappend access_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
    global_route -verbose -congestion_report_file $reports/eco_congestion_$round.rpt
  }

  # CHECKS
  # The router writes an empty report when it ends clean. A missing report, or
  # one with text but no marker that this reads, fails the stage.
  proc count_markers {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
      error "eco: no marker read from $file"
    }
    return $count
  }
  set markers [count_markers $reports/eco_drc.rpt]

  # MARKER REROUTE
  # On route-3 the incremental route, once past DRT-1231, kept 4,450 markers
  # (shorts and end-of-line spacing on M2 to M6) unchanged from its fifth to
  # its thirtieth iteration: the router did not rip up the routed nets that
  # the new wires met. So every net that a marker names loses its wires, and
  # the detailed route runs again on the guides that the nets already have.
  # This repeats while the count of markers falls, three rounds at most.
  proc marker_nets {file} {
    set block [ord::get_db_block]
    set report [open $file]
    set text [read $report]
    close $report
    set nets {}
    foreach {-> srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach src [regexp -all -inline {net:\S+} $srcs] {
        set name [string range $src 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: marker names net $name, which the database does not hold"
        }
        if {![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
    return [dict values $nets]
  }
  set incremental_markers $markers
  set marker_rounds {}
  for {set round 1} {$markers && $round <= 3} {incr round} {
    file rename -force $reports/eco_drc.rpt $reports/eco_drc_before_round_$round.rpt
    set nets [marker_nets $reports/eco_drc_before_round_$round.rpt]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: marker round $round, $markers markers, [llength $nets] nets routed again"
    tee -file $reports/eco_marker_route_$round.log eco_detailed_route
    set before $markers
    set markers [count_markers $reports/eco_drc.rpt]
    lappend marker_rounds "$before:[llength $nets]:$markers"
    if {$markers >= $before} {
      break
    }
  }

  # FULL REROUTE
  # A trial on route-3's repaired database that removed every signal wire and
  # routed globally and in detail again ended with 0 markers in 38 minutes on
  # 6 threads at 16 GB, but its new global routes cost 29 ps of setup. So a
  # stage whose marker rounds leave markers removes every signal wire and
  # routes in detail on the guides that the nets already have; placement
  # stays as the repair left it.
  set full_reroute 0
  if {$markers} {
    set full_reroute 1
    write_db $stage_dir/${eco_out}_incremental_failed.odb
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file rename -force $reports/eco_drc.rpt $reports/eco_drc_incremental.rpt
    tee -file $reports/eco_full_route.log eco_detailed_route
    set markers [count_markers $reports/eco_drc.rpt]
  }
} else {
  set markers 0
  set incremental_markers 0
  set marker_rounds {}
  set full_reroute 0
  set access_nets {}
}
check_antennas -report_file $reports/eco_antennas.rpt
set routed [design_is_routed]
set moved 0
dict for {name state} $start_cells {
  lassign $state old_master width x y orient
  set inst [$block findInst $name]
  if {[[$inst getMaster] getWidth] == $width
      && [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set changes [open $reports/eco_changes.rpt a]
puts $changes "access_nets_rerouted [llength $access_nets] $access_nets"
puts $changes "incremental_route_markers $incremental_markers"
puts $changes "marker_rounds [llength $marker_rounds] $marker_rounds"
puts $changes "full_reroute $full_reroute"
puts $changes "route_markers $markers"
puts $changes "design_routed $routed"
puts $changes "unchanged_cells_moved_after_route $moved"
close $changes
if {$markers || !$routed || $moved} {
  write_db $stage_dir/${eco_out}_failed.odb
  error "eco: $markers detailed-route markers, routed $routed, $moved unchanged cells moved"
}
report_design_area

# The database is written before extraction, which drops the detailed
# router's patches and left 32,688 V1 enclosure errors in the GDS.
write_db $stage_dir/$eco_out.odb
set extract_name $eco_out
source flow/extract.tcl
