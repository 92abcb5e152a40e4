# TARGETS
set target_reach 40.0
set target_revision 0x01
if {[info exists ::env(REVISION)]} {
  set target_revision $::env(REVISION)
}
set spare_pattern {^spare_([0-9]+)_([0-9]+)_([a-z0-9_]+)_([0-9]+)$}
set revision_pattern {^layout_revision_(hi|lo)_([0-9]+)$}
set barred_masters {AOI*xp33_* OAI*xp33_* A2O1A1Ixp33_* O2A1O1Ixp33_* ICGx1_* *_ASAP7_75t_SL}

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set placed_database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/place.odb"}]
foreach file [list $database $placed_database] {
  if {![file readable $file]} {
    puts "FAIL database: $file is not readable"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# POOL
set modules {}
set spare_area 0
set flops 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $spare_pattern $name -> grid_row grid_column kind index]} {
    lappend problems "$name does not match the pool's name pattern"
    continue
  }
  set master [$inst getMaster]
  set module spare_${grid_row}_${grid_column}
  dict lappend modules $module $inst
  dict incr composition "$kind [$master getName]"
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
  foreach pattern $barred_masters {
    if {[string match $pattern [$master getName]]} {
      lappend problems "$name is a [$master getName]"
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  set touch_expected [expr {$kind ne "flop"}]
  if {[$inst isDoNotTouch] != $touch_expected} {
    lappend problems "$name has dont_touch [$inst isDoNotTouch]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[$iterm getMTerm] getName]} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not on its supply"
      }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list ${module}_high ${module}_low]} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not tied in its module"
      }
    } elseif {[$iterm isOutputSignal] && ![string match TIE* [$master getName]] && [$iterm getNet] ne "NULL"} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set module_count [dict size $modules]
result [expr {$module_count > 0 && [llength $problems] == 0}] spare_pool \
  [format "%d modules, %d flops, %.2f um2 [lrange $problems 0 4]" $module_count $flops \
    [expr {$spare_area / $dbu / $dbu}]]
if {$module_count > 0} {
  set per_module {}
  dict for {entry count} $composition {
    lappend per_module "[expr {$count / $module_count}] [lindex $entry 1]"
  }
  puts "INFO spare module: [join $per_module {, }]"
}

# REACH
# Every standard-cell register outside the pool is measured from its centre
# to the centre of the nearest module.
set centres {}
dict for {module cells} $modules {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list $module [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set farthest ""
set farthest_distance -1
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] \
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  set nearest_module ""
  foreach centre $centres {
    lassign $centre module module_x module_y
    set distance [expr {hypot($module_x - $x, $module_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_module $module
    }
  }
  if {$nearest > $farthest_distance} {
    set farthest_distance $nearest
    set farthest "[$inst getName] at ([format %.1f [um [expr {int($x)}]]], [format %.1f [um [expr {int($y)}]]]) um, $nearest_module"
  }
}
result [expr {$registers > 0 && $module_count > 0 && $farthest_distance / $dbu <= $target_reach}] spare_reach \
  [format "%d registers, farthest %.1f um from a module (%s), limit %.0f um" $registers \
    [expr {$farthest_distance / $dbu}] $farthest $target_reach]

# REVISION TIES
set pairs {}
set problems {}
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [$inst getName] -> level bit]} {
    dict set pairs $bit $level $inst
    foreach supply {VDD VSS} {
      set supply_net [[$inst findITerm $supply] getNet]
      if {$supply_net eq "NULL" || [$supply_net getName] ne $supply} {
        lappend problems "[$inst getName]/$supply is not on its supply"
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
    }
  }
}
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
    lappend problems "bit $bit has no pair"
    continue
  }
  set high_net [[[dict get $pairs $bit hi] findITerm H] getNet]
  set low_net [[[dict get $pairs $bit lo] findITerm L] getNet]
  set net [$block findNet layout_revision_$bit]
  if {$net eq "NULL"} {
    lappend problems "net layout_revision_$bit is missing"
  } elseif {$high_net eq $net && $low_net eq "NULL"} {
    set revision [expr {$revision | (1 << $bit)}]
  } elseif {!($low_net eq $net && $high_net eq "NULL")} {
    lappend problems "bit $bit is not on exactly one tie of its pair"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] < 2} {
    lappend problems "bit $bit drives nothing"
  }
}
set revision [format 0x%02x $revision]
result [expr {[llength $problems] == 0 && $revision == $target_revision}] revision_ties \
  "[dict size $pairs] pairs, the ties give $revision (expected $target_revision) [lrange $problems 0 4]"

# UNMOVED
# The pool and the revision pairs keep the master, place and orientation that
# the placement stage gave them, on every later stage and level.
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_database
set placed_block [[$placed getChip] getBlock]
set checked 0
set moved {}
foreach inst [$placed_block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![regexp $revision_pattern $name]} {
    continue
  }
  incr checked
  set current [$block findInst $name]
  if {$current eq "NULL"} {
    lappend moved "$name is gone"
  } elseif {[[$current getMaster] getName] ne [[$inst getMaster] getName] \
      || [$current getLocation] ne [$inst getLocation] || [$current getOrient] ne [$inst getOrient]} {
    lappend moved "$name changed"
  }
}
result [expr {$checked > 0 && [llength $moved] == 0}] pool_unmoved \
  "$checked cells of [file tail $placed_database] checked, [llength $moved] moved or changed [lrange $moved 0 4]"

# CHANGE LIST
# Every cell that the metal revision's change list names must be one of the
# unmoved cells above.
set change_list [expr {[info exists ::env(CHANGE_LIST)] ? $::env(CHANGE_LIST) : "eco/revision_02.changes"}]
set listed 0
set missing {}
if {[file readable $change_list]} {
  source flow/change_list.tcl
  foreach change [read_change_list $change_list] {
    incr listed
    set name [lindex $change 1]
    if {[$block findInst $name] eq "NULL" || [$placed_block findInst $name] eq "NULL" || "$name changed" in $moved} {
      lappend missing $name
    }
  }
} else {
  lappend missing "$change_list is not readable"
}
result [expr {$listed > 0 && [llength $missing] == 0}] change_list \
  "$listed lines of [file tail $change_list], [llength $missing] cells missing or moved [lrange $missing 0 4]"

if {$failures} {
  puts "check_spares: $failures checks failed"
  exit 1
}
puts "check_spares: all checks passed"
