source flow/settings.tcl

# TARGETS
set target_utilization 54.0
set utilization_tolerance 1.0
set target_aspect 1.5
set target_halo 2.0
set target_channel 6.0
set target_chain_limit 600
set target_core_chains 31
set target_bus_chains 1
set target_reserved_fraction [expr {1.0 / 3}]
set target_signal_top M7
set target_west_strip 28.0
set target_east_block 52.0
set pin_sides {
  step_* west all
  state_* west all
  fill_* north east_block
  miss_* north east_block
  ahb_* south west_strip
  hclk south west_strip
  hresetn south west_strip
  scan_* south east_block
  clk north centre
  rst_n north centre
}

set failures 0
# OPEN ITEMS
# A miss listed in signoff/pending as floorplan-NAME is printed as OPEN and
# does not fail the run, and a listed check that passes fails it, so the list
# stays true.
set pending_rows {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^floorplan-(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending_rows $name $reason
    }
  }
  close $pending_file
}

proc result {ok name detail} {
  global failures pending_rows
  set listed [dict exists $pending_rows $name]
  if {$ok && $listed} {
    puts "FAIL $name: $detail, but signoff/pending still lists it"
    incr failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } elseif {$listed} {
    puts "OPEN $name: $detail ([dict get $pending_rows $name])"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
result [expr {abs($core_width / $core_height - $target_aspect) < 0.002}] settings_outline \
  "core $core_width x $core_height um"
result [expr {$macro_halo >= $target_halo}] settings_halo "halo $macro_halo um"
result [expr {abs($pin_channel - $target_channel) < 0.5}] settings_channel "channel $pin_channel um"
result [expr {$chain_limit <= $target_chain_limit && $core_chains == $target_core_chains \
  && $bus_chains == $target_bus_chains}] settings_scan \
  "$core_chains clk and $bus_chains hclk chains, at most $chain_limit flops"
result [expr {abs(double($m7_reserved_tracks) / $m7_band_tracks - $target_reserved_fraction) < 0.01}] \
  settings_m7 "$m7_reserved_tracks of every $m7_band_tracks M7 tracks reserved"
lassign [split $signal_layers -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
result [expr {$top_layer eq $target_signal_top && $bottom_level >= 1}] settings_layers \
  "signals on $signal_layers"

# OUTLINE
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $target_aspect) < 0.002}] outline \
  [format "core %.3f x %.3f um, ratio %.4f" [um [$core dx]] [um [$core dy]] $aspect]
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($die_aspect - $target_aspect) < 0.0005}] die_outline \
  [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $die_aspect]

# UTILIZATION
# The target is the outline's, fixed at RTL freeze from the placed design,
# so it is judged on a placed database. For a level that is not placed
# again, such as the kit-update ECO, UTILIZATION_DB names the placed
# database of the level it starts from, and the checked database's own
# figure is printed beside it for information.
proc counted_utilization {block} {
  set counted_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isCore]} {
      continue
    }
    if {[$master getType] ni {CORE_SPACER}} {
      set counted_area [expr {$counted_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $counted_area / [[$block getCoreArea] area]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
set utilization [counted_utilization $block]
set utilization_source $database
if {[info exists ::env(UTILIZATION_DB)]} {
  if {![file exists $::env(UTILIZATION_DB)]} {
    puts "FAIL utilization: $::env(UTILIZATION_DB) does not exist"
    exit 1
  }
  puts [format "INFO utilization of %s: %.2f%% of the core" $database $utilization]
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $::env(UTILIZATION_DB)
  set placed_block [[$placed_db getChip] getBlock]
  if {[[$placed_block getCoreArea] area] != [$core area]} {
    puts "FAIL utilization: $::env(UTILIZATION_DB) has another core area"
    exit 1
  }
  set utilization [counted_utilization $placed_block]
  set utilization_source $::env(UTILIZATION_DB)
}
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% of the core in %s (target %.0f +- %.0f)" $utilization \
    [file tail $utilization_source] $target_utilization $utilization_tolerance]

# MACRO PAIRS
# Every macro is upright and faces a partner across a pin channel: MY on
# the west side, R0 on the east side, level with each other.
set unpaired {}
set channels {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend unpaired "[$inst getName] is $orient"
    continue
  }
  if {$orient ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && abs($gap - $target_channel) < 0.5} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend unpaired "[$inst getName] has no R0 partner"
  } else {
    lappend channels [list [$box xMax] [$box yMin] [[$partner getBBox] xMin] [$box yMax]]
  }
}
result [expr {[llength $unpaired] == 0 && 2 * [llength $channels] == [llength $macros]}] macro_pairs \
  "[llength $macros] macros in [llength $channels] mirrored pairs [join $unpaired {, }]"

# KEEP-OUTS
# No row, and so no cell, may reach into a halo or a pin channel, and a
# placement blockage must cover each channel.
set halo [ord::microns_to_dbu $target_halo]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach channel $channels {
  lappend keepouts $channel
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      lappend intruders [$row getName]
    }
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] keepouts \
  "[llength $intruders] rows or cells inside halos or channels [lrange $intruders 0 4]"

set uncovered 0
foreach channel $channels {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2] \
        && [$box yMin] <= [lindex $channel 1] && [$box yMax] >= [lindex $channel 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
result [expr {$uncovered == 0 && [llength $channels] > 0}] channel_blockages \
  "$uncovered of [llength $channels] channels without a placement blockage"

# PIN SIDES
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side stretch} $pin_sides {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $side
      set wanted_stretch $stretch
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || $wanted eq ""} {
    lappend misplaced "$name unplaced or unlisted"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set sides {}
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {$sides ne $wanted} {
    lappend misplaced "$name on {$sides}"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  switch $wanted_stretch {
    east_block { set inside [expr {$x >= [um [$core xMax]] - $target_east_block}] }
    west_strip { set inside [expr {$x <= [um [$core xMin]] + $target_west_strip}] }
    centre { set inside [expr {abs($x - [um [$die xMax]] / 2) <= 5.0}] }
    default { set inside 1 }
  }
  if {!$inside} {
    lappend misplaced "$name outside the $wanted_stretch stretch"
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level > $top_level} {
    lappend misplaced "$name above $target_signal_top"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# M7 TRACKS
set m7 [$tech findLayer M7]
set pitch [$m7 getPitchX]
set grid [$block findTrackGrid $m7]
set positions [lsort -integer -unique [$grid getGridX]]
set full [expr {[$die dx] / $pitch}]
set reserved [expr {1.0 - double([llength $positions]) / $full}]
set widest 0
foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
  set widest [expr {max($widest, ($right - $left) / $pitch - 1)}]
}
set window_ok [expr {$widest <= $m7_reserved_tracks}]
result [expr {abs($reserved - $target_reserved_fraction) < 0.02 && $window_ok}] m7_reserved \
  [format "%.1f%% of M7 tracks reserved, widest gap %d tracks" [expr {100 * $reserved}] $widest]

set usable {}
foreach x $positions {
  dict set usable $x 1
}
set reserved_tracks {}
for {set x [lindex $positions 0]} {$x < [$die xMax]} {incr x $pitch} {
  if {![dict exists $usable $x]} {
    lappend reserved_tracks $x
  }
}
set strap_hits 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach x $reserved_tracks {
        if {$x > [$wire xMin] - $pitch / 2 && $x < [$wire xMax] + $pitch / 2} {
          incr strap_hits
          break
        }
      }
    }
  }
}
result [expr {$strap_hits == 0}] m7_straps "$strap_hits M7 supply straps over reserved tracks"

# SCAN CHAINS
# Each chain is followed from its scan_in port, through buffers and
# inverters, from QN to the next SI, until it reaches its scan_out port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($input eq "" || [[$iterm getMTerm] getName] eq $input)} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc synchronizer_input {flop clock} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n hresetn}}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Spare pool flops stay out of the chains. They are left out by their exact
# name pattern, so a renamed one counts as an unchained flop.
set spare_pattern {^spare_[0-9]+_[0-9]+_flop_[0-9]+$}
set spare_flops 0
set plain_flops 0
set all_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    dict set all_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0 && [dict size $all_flops] > 0}] scan_flops \
  "[dict size $all_flops] scan flops, $plain_flops flops without scan, $spare_flops spare flops outside the chains"

set chain_count [expr {$target_core_chains + $target_bus_chains}]
set problems {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : $last}]"
      break
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $name"
      }
      break
    }
    if {![dict exists $all_flops $name] || [dict get $all_flops $name]} {
      lappend problems "chain $chain reaches $name twice or off the list"
      break
    }
    dict set all_flops $name 1
    set flop [$block findInst $name]
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    set last $name
    incr length
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain spans clocks [dict keys $clocks]"
  }
  if {$length > $target_chain_limit} {
    lappend problems "chain $chain has $length flops"
  }
  if {$last ne "" && [synchronizer_input [$block findInst $last] [lindex [dict keys $clocks] 0]]} {
    lappend problems "chain $chain ends on synchronizer stage $last"
  }
}
set unchained 0
dict for {name seen} $all_flops {
  if {!$seen} {
    incr unchained
  }
}
result [expr {[llength $problems] == 0 && $unchained == 0}] scan_chains \
  "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $unchained flops unchained [lrange $problems 0 4]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
