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
# The repair runs in passes, each in a session of its own, and
# flow/eco_passes.sh starts them (ECO_PASS). Pass 1 starts from the
# extracted routed database (eco_input) and writes eco_1; pass N reads the
# extraction of pass N-1's result and writes eco_N, its reports in
# reports/eco_N. Rerouting moves nets that the repair did not change: on
# route-3 a marker reroute of 2,375 nets left hold at -0.3 ps on an SRAM
# read register, and on port-trial-1 the nets of cells beside the second
# pass's hold buffers were routed again, so that fill_data[15]'s input
# buffer net fell from 19.3 to 14.3 fF and its hold at SS from +13.7 to
# -3.4 ps, on a net that the repair had judged on its old extraction. Each
# pass therefore repairs what the extraction of the previous one reads. A
# pass that changes no cell routes nothing.
if {![info exists ::env(ECO_PASS)] || ![string is integer -strict $::env(ECO_PASS)] || $::env(ECO_PASS) < 1} {
  error "eco: ECO_PASS must name the pass, 1 or more"
}
set eco_pass $::env(ECO_PASS)
if {$eco_pass == 1} {
  set eco_in eco_input
  set reports $stage_dir/reports
} else {
  set eco_in eco_[expr {$eco_pass - 1}]
  set reports $stage_dir/reports/eco_$eco_pass
}
set eco_out eco_$eco_pass
open_corners $stage_dir/$eco_in.odb
set block [ord::get_db_block]
file mkdir $reports

# Same layers and adjustment as the global route stage, so that the new
# signal guides stay off M7. Clocks may use M7, where the far SRAM clock
# nets have their upright legs. With M4-M6 here, spare-trial-1's third pass
# aborted in the global router (removeWireUsage), and with M4-M7 it went on.
set route_layers M2-M6
set_routing_layers -signal $route_layers -clock M4-M7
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
  source flow/macro_clock_guides.tcl
  guide_macro_clocks $macro_master $macro_clock_reach $macro_clock_inset $macro_clock_upright
}

# M7 GUIDES
# The global router takes one layer range for every net, so with clocks up to
# M7 it also gives signal nets M7. An M7 guide that lies between two track
# bands stopped route-11's second pass in track assignment (DRT-0406 on
# net497), so such a guide moves to M5, the vertical layer below, over the
# same gcells. The SRAM clock nets keep the guides that guide_macro_clocks
# gave them, which the detailed router takes.
set m7 [[ord::get_db_tech] findLayer M7]
set m5 [[ord::get_db_tech] findLayer M5]
set m7_tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set macro_clock_nets [[[$inst findITerm clk] getNet] getName] 1
  }
}
set moved_guides 0
foreach net [$block getNets] {
  if {[dict exists $macro_clock_nets [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} {
      continue
    }
    set box [$guide getBox]
    set covered 0
    foreach x $m7_tracks {
      if {$x >= [$box xMax]} {
        break
      }
      if {$x >= [$box xMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      odb::dbGuide_create $net $m5 $m5 \
        [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr moved_guides
    }
  }
}
puts "eco: $moved_guides M7 guides between track bands moved to M5"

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

# ROUTE SESSIONS
# Each detailed route runs in a session of its own (flow/eco_route.tcl),
# which reads the database that the previous one wrote. On route-3 a second
# detailed route in the repair's session stayed at 4,450 markers from its
# fifth to its thirtieth iteration, and a third one at 4,783 after its
# second, while the same reroute in a fresh session ended clean in five
# iterations (eco-r3-ripA): the router keeps the design that it read first.
# The rounds:
# - first: the changed nets and the nets of cells beside them, which lost
#   their wires above, are routed on their new guides.
# - access: on route-3 the router stopped with DRT-1231 on the SE pin of a
#   flop that the repair had not touched, on a net that kept its wires, with
#   no new cell within 13 um. Why the pin lost its access point was not
#   found. That net loses its wires, and the route starts over. A net named
#   twice stops the stage.
# - markers: where a route ends with markers, every signal net that they
#   name loses its wires and is routed again, while the count falls, three
#   times at most.
# - full: then every signal wire goes, and all nets are routed on the
#   guides that they already have (a full reroute with new global routes
#   cost 29 ps of setup on route-3, eco-r3-full).
# Ten rounds at most. The session that ends with 0 markers checks the
# result, writes the database and extracts it.
set start_cells_file $stage_dir/${eco_out}_start_cells.txt
set start_file [open $start_cells_file w]
dict for {name state} $start_cells {
  lassign $state master width x y orient
  puts $start_file [list $name $width $x $y $orient]
}
close $start_file
set route_in $stage_dir/${eco_out}_unrouted.odb
write_db $route_in

set route_mode [expr {$touched ? "first" : "none"}]
set access_nets {}
set marker_rounds {}
set incremental_markers {}
set full_reroute 0
set markers -1
for {set round 1} {1} {incr round} {
  if {$round > 10} {
    error "eco: $markers markers after ten route rounds"
  }
  set route_out $stage_dir/${eco_out}_route_$round.odb
  set ::env(ECO_ROUTE_MODE) $route_mode
  set ::env(ECO_ROUTE_IN) $route_in
  set ::env(ECO_ROUTE_OUT) $route_out
  set ::env(ECO_ROUTE_TAG) $round
  set ::env(ECO_REPORTS) $reports
  set ::env(ECO_OUT) $eco_out
  set ::env(ECO_START_CELLS) $start_cells_file
  if {$route_mode eq "markers"} {
    set ::env(ECO_ROUTE_DRC) $reports/eco_drc_[expr {$round - 1}].rpt
  }
  puts "eco: route round $round, mode $route_mode"
  if {[catch {exec openroad -no_init -exit -threads [thread_count] flow/eco_route.tcl \
      > $reports/eco_route_session_$round.log 2>@1} message]} {
    error "eco: route round $round failed (see eco_route_session_$round.log): $message"
  }
  set status_file $reports/eco_route_$round.status
  if {![file exists $status_file]} {
    error "eco: route round $round wrote no status"
  }
  set status_channel [open $status_file]
  set status [string trim [read $status_channel]]
  close $status_channel
  puts "eco: route round $round: $status"
  set route_in $route_out
  if {[regexp {^access (\S+) (\S+)$} $status -> pin net_name]} {
    if {$net_name in $access_nets} {
      error "eco: DRT-1231 named $pin on net $net_name twice"
    }
    lappend access_nets $net_name
    set ::env(ECO_ROUTE_NET) $net_name
    set route_mode access
    continue
  }
  if {![regexp {^markers (\d+)$} $status -> count]} {
    error "eco: route round $round: status '$status' not read"
  }
  if {$route_mode in {first access}} {
    set incremental_markers $count
  } elseif {$route_mode eq "markers"} {
    lappend marker_rounds "$markers:$count"
  }
  if {!$count} {
    set markers 0
    break
  }
  if {$route_mode eq "full"} {
    error "eco: $count markers after the full reroute"
  }
  if {$route_mode in {first access} || ($route_mode eq "markers" && $count < $markers && [llength $marker_rounds] < 3)} {
    set route_mode markers
  } else {
    set route_mode full
    set full_reroute 1
  }
  set markers $count
}
set changes [open $reports/eco_changes.rpt a]
puts $changes "access_nets_rerouted [llength $access_nets] $access_nets"
puts $changes "incremental_route_markers $incremental_markers"
puts $changes "marker_rounds [llength $marker_rounds] $marker_rounds"
puts $changes "full_reroute $full_reroute"
puts $changes "route_rounds $round"
close $changes
if {![file exists $stage_dir/$eco_out.odb] || [file mtime $stage_dir/$eco_out.odb] < [file mtime $route_in]} {
  error "eco: the last route round wrote no $eco_out.odb"
}
