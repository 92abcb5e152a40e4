# Placed cell area by kind, against the synthesis netlist. Prints one table
# row a kind with cells, um2 and points of the core area.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/flow/synth.v"}]
foreach file [list $database $netlist] {
  if {![file readable $file]} {
    puts "FAIL area_by_kind: cannot read $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS MASTERS
# Instance names are escaped as the database writes them.
set synthesized {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\($} $line -> master name]} {
    set name [string map {[ \\[ ] \\]} [string trimleft $name \\]]
    dict set synthesized $name $master
  }
}
close $channel
if {[dict size $synthesized] == 0} {
  puts "FAIL area_by_kind: no cell read from $netlist"
  exit 1
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL area_by_kind: no master $name"
    exit 1
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc add {kind area} {
  global table
  dict incr table "$kind count"
  if {![dict exists $table "$kind area"]} {
    dict set table "$kind area" 0.0
  }
  dict set table "$kind area" [expr {[dict get $table "$kind area"] + $area}]
}

set table {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $synthesized $name]} {
    dict set kept $name 1
    set original [master_area [dict get $synthesized $name]]
    if {[dict get $synthesized $name] ne [$master getName]} {
      if {[string match SDFH* [$master getName]] && ![string match SDFH* [dict get $synthesized $name]]} {
        add "scan flop swap" [expr {$area - $original}]
      } else {
        add "repair resizing" [expr {$area - $original}]
      }
    }
  } elseif {[regexp {^spare_[0-9]+_[0-9]+_} $name]} {
    add "spare pool" $area
  } elseif {[regexp {^layout_revision_(hi|lo)_[0-9]+$} $name]} {
    add "revision ties" $area
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    add "tap cells" $area
  } elseif {[string match TIE* [$master getName]]} {
    add "tie cells" $area
  } elseif {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    add "repair $prefix" $area
  } else {
    add "other $name" $area
  }
}
dict for {name master} $synthesized {
  add "synthesis netlist" [master_area $master]
  if {![dict exists $kept $name]} {
    add "synthesis cells removed" [expr {-[master_area $master]}]
  }
}

# TABLE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] area])}]
set total 0.0
set kinds [lsort -unique [lmap key [dict keys $table] {lrange $key 0 end-1}]]
set kinds [concat {{synthesis netlist} {synthesis cells removed}} [lsearch -all -inline -not -regexp $kinds {^synthesis}]]
puts [format "%-26s %8s %10s %7s" kind cells um2 points]
foreach kind $kinds {
  set area [dict get $table "$kind area"]
  set total [expr {$total + $area}]
  puts [format "%-26s %8d %10.1f %7.2f" $kind [dict get $table "$kind count"] [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / $core_area}]]
}
puts [format "%-26s %8s %10.1f %7.2f" "standard cells placed" "" [expr {$total / $dbu / $dbu}] [expr {100.0 * $total / $core_area}]]
