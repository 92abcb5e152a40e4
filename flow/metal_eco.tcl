source flow/settings.tcl
source flow/corners.tcl
source flow/change_list.tcl
if {[info exists ::env(KIT_DIR)]} {
  source flow/kit.tcl
}
foreach name {METAL_START METAL_CHANGES METAL_DIR} {
  if {![info exists ::env($name)]} {
    error "metal_eco: $name is not set"
  }
}
set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports
file mkdir $reports
set session_start [clock seconds]
proc elapsed {step} {
  global session_start
  puts "metal_eco: $step at [expr {[clock seconds] - $session_start}] s"
}

# PATCHED DATABASE
# The change list is applied to a second database read from the .odb, and
# the result is written from it. The routers get a scratch copy read from
# DEF: on one read from the .odb, detailed_route routed the held design and
# then crashed in updateDbAccessPoints.
set patch_db [odb::dbDatabase_create]
odb::read_db $patch_db $::env(METAL_START)
set patch_block [[$patch_db getChip] getBlock]
set patch_tech [$patch_db getTech]
set change_report [open $reports/metal_changes.rpt w]

# CHANGE LIST
set changed {}
set edited_pins {}
foreach change [read_change_list $::env(METAL_CHANGES)] {
  lassign $change number inst_name pin_name net_name
  set inst [$patch_block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: line $number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    error "metal_eco: line $number: $inst_name has no signal pin $pin_name"
  }
  set new_net NULL
  if {$net_name ne "-"} {
    set new_net [$patch_block findNet $net_name]
    if {$new_net eq "NULL"} {
      set new_net [odb::dbNet_create $patch_block $net_name]
      puts $change_report "new net $net_name"
    } elseif {[$new_net isSpecial]} {
      error "metal_eco: line $number: $net_name is a supply net"
    }
  }
  set old_net [$iterm getNet]
  set old_name -
  if {$old_net ne "NULL"} {
    set old_name [$old_net getName]
    dict set changed $old_name 1
  }
  if {$new_net ne "NULL"} {
    dict set changed $net_name 1
  }

  # The revision ties and their nets are dont_touch, which odb enforces on
  # connect and disconnect (ODB-0370), so the flag is lifted for the edit.
  set untouched {}
  foreach object [list $inst $old_net $new_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  if {$new_net ne "NULL"} {
    $iterm connect $new_net
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  puts $change_report "$inst_name $pin_name $old_name -> $net_name"
  lappend edited_pins $iterm
}
foreach iterm $edited_pins {
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
    error "metal_eco: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unconnected"
  }
}

# CHANGED NETS
set route_names {}
puts $change_report "\nNET DRIVERS LOADS ACTION"
foreach name [dict keys $changed] {
  set net [$patch_block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    switch -- [$bterm getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
    }
  }
  if {$loads && $drivers != 1} {
    error "metal_eco: net $name has $loads loads and $drivers drivers after the change"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pin_count == 0} {
    odb::dbNet_destroy $net
    set action removed
  } elseif {$pin_count == 1} {
    set action "one pin, no wires"
  } else {
    lappend route_names $name
    set action route
  }
  puts $change_report "$name $drivers $loads $action"
}
if {![llength $route_names]} {
  error "metal_eco: the change list leaves no net to route"
}
elapsed "change list applied, [llength $route_names] nets to route"

# SCRATCH DATABASE
set scratch_def $metal_dir/metal_scratch.def
odb::write_def $patch_block $scratch_def
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $scratch_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed {}
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal_eco: the scratch DEF lost net $name or kept its wires"
  }
  dict set routed $name 1
}
elapsed "scratch database read"

# WIRE RECORDS
set decoder [odb::dbWireDecoder]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set opcode_names [set odb::dbWireDecoder_$name] $name
}
proc wire_records {wire} {
  global decoder opcode_names
  $decoder begin $wire
  set records {}
  set index 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set name [dict get $opcode_names $opcode]
    switch -- $name {
      PATH {
        set path_record [llength $records]
        lappend records [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
      }
      RULE {
        lset records $path_record 3 [[[$decoder getRule] getNonDefaultRule] getName]
      }
      POINT -
      POINT_EXT {
        set index [$decoder getJunctionId]
        set point [expr {$name eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        lappend records [list point $index {*}$point]
      }
      VIA {
        set index [$decoder getJunctionId]
        lappend records [list via $index [[$decoder getVia] getName]]
      }
      TECH_VIA {
        set index [$decoder getJunctionId]
        lappend records [list techvia $index [[$decoder getTechVia] getName]]
      }
      RECT {
        # The decoder returns a patch through pointer arguments, which Tcl
        # cannot pass, so its offsets are read from the raw wire data.
        while {$index < [$wire length] && ([$wire getOpcode $index] & 0x1f) != 14} {
          incr index
        }
        set offsets {}
        for {set operand 0} {$operand < 4} {incr operand} {
          lappend offsets [$wire getData $index]
          incr index
        }
        lappend records [list rect [[$decoder getLayer] getName] {*}$offsets]
      }
      ITERM -
      BTERM {}
      default {
        error "metal_eco: net [[$wire getNet] getName] has a $name in its wire, which is not copied"
      }
    }
  }
  return $records
}

# HELD NETS
# Every other net becomes special, with each segment, via and patch as a
# special box, so that the detailed router keeps it as a fixed obstruction.
# getShape gives a segment its width and end extensions.
proc hold_net {net} {
  global block tech
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set path_start 1
    foreach record [wire_records $wire] {
      switch -- [lindex $record 0] {
        path {
          set path_start 1
        }
        point {
          lassign $record -> index point_x point_y extension
          if {!$path_start && !($extension ne "" && $point_x == $x && $point_y == $y)} {
            set shape [$wire getShape $index]
            odb::dbSBox_create $swire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          set path_start 0
          set x $point_x
          set y $point_y
        }
        via {
          odb::dbSBox_create $swire [$block findVia [lindex $record 2]] $x $y NONE
        }
        techvia {
          odb::dbSBox_create $swire [$tech findVia [lindex $record 2]] $x $y NONE
        }
        rect {
          lassign $record -> layer_name x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer_name] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    hold_net $net
    incr held
  }
}
elapsed "$held nets held"

# GLOBAL ROUTE
# As in the routing stage, the global route ends at M6, since M7 has tracks
# only in bands. It reports as many blockages as that stage, so it ignores
# the held wires, and the detailed router finds its way around them.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -verbose
elapsed "global route"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_file $reports/metal_drc.rpt
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $drc_file
elapsed "detailed route"

# CHECKS
if {![file exists $drc_file]} {
  error "metal_eco: the router wrote no marker report"
}
set drc_report [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
set unrouted {}
foreach name $route_names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts $change_report "\nrouted_nets [expr {[llength $route_names] - [llength $unrouted]}]"
puts $change_report "unrouted_nets [llength $unrouted] $unrouted"
puts $change_report "markers $markers"
close $change_report
if {$markers || [llength $unrouted]} {
  error "metal_eco: $markers markers, unrouted nets: $unrouted"
}

# SPLICE
# Vias and rules are found by name in the patched database. A via that the
# router made in the scratch session is copied there box by box.
proc patch_via {name} {
  global block patch_block patch_tech
  set via [$patch_block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set source [$block findVia $name]
  if {[$source hasParams]} {
    error "metal_eco: via $name is generated from a rule and is not in the patched database"
  }
  set via [odb::dbVia_create $patch_block $name]
  foreach box [$source getBoxes] {
    odb::dbBox_create $via [$patch_tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $via
}
proc patch_layer {layer} {
  global patch_tech
  if {$layer eq "NULL"} {
    return NULL
  }
  return [$patch_tech findLayer [$layer getName]]
}

set encoder [odb::dbWireEncoder]
foreach name $route_names {
  set net [$block findNet $name]
  set target [$patch_block findNet $name]
  $encoder begin [odb::dbWire_create $target]
  foreach record [wire_records [$net getWire]] {
    switch -- [lindex $record 0] {
      path {
        lassign $record -> layer_name wire_type rule_name
        set layer [$patch_tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $wire_type
        } else {
          set rule [$patch_block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$patch_tech findNonDefaultRule $rule_name]
          }
          $encoder newPath $layer $wire_type [$rule getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}[lrange $record 2 end]
      }
      via {
        $encoder addVia [patch_via [lindex $record 2]]
      }
      techvia {
        $encoder addTechVia [$patch_tech findVia [lindex $record 2]]
      }
      rect {
        $encoder addRect {*}[lrange $record 2 end]
      }
    }
  }
  $encoder end
  foreach guide [$net getGuides] {
    set copy [odb::dbGuide_create $target [patch_layer [$guide getLayer]] \
      [patch_layer [$guide getViaLayer]] [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
}
elapsed "[llength $route_names] nets spliced"

# RESULT
odb::write_db $patch_db $metal_dir/metal.odb
odb::write_def $patch_block $metal_dir/metal.def
elapsed "metal.odb written"
