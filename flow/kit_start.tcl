source flow/settings.tcl
source flow/corners.tcl
source flow/kit.tcl
open_corners $::env(ECO_START)

# START
# The routed repair takes a routed database without fill, as the base flow
# hands it over after detailed routing. The final stage fills it again.
remove_fillers
set block [ord::get_db_block]

# FAR WRAPPER REGISTERS
# The placer left a few SRAM wrapper registers far from the leaf buffer of
# their clock tree (flow/cts.tcl). On the base level's final database the
# farthest, 67.5 um from its BUFx6f, read 58.9 ps of clock-pin slew at
# typical, against the 60 ps limit; the raised wire capacitance took it to
# 64.3 ps (flow extraction on the updated kit). A larger driver only reached
# 57.9 ps, since the wire's own RC dominates, so each register more than
# 40 um from its leaf buffer gets a BUFx6f beside it, and the long wire ends
# on that buffer's input. The nets that change lose their wires; the routed
# repair's global route then routes every net without wires, and its route
# sessions route them in detail. Every other cell is locked while the new
# buffers are legalized.
set far_reach [ord::microns_to_dbu 40]
set far_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set far_pins {}
foreach net [$block getNets] {
  if {![string match sram_read_clock_buffer_* [$net getName]] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "kit_start: [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$term getAvgXY] -> x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far_pins $term
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set far_count 0
set far_names {}
foreach term $far_pins {
  set register [$term getInst]
  set old_net [$term getNet]
  lassign [$register getLocation] x y
  set name "sram_read_clock_far_$far_count"
  set buffer [odb::dbInst_create $block $far_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block $name]
  $far_net setSigType CLOCK
  $term disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $far_net
  $term connect $far_net
  if {[$old_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$old_net getWire]
  }
  lappend far_names $name
  puts "kit_start: [$buffer getName] clocks [$register getName] from [$old_net getName]"
  incr far_count
}
if {$far_count} {
  global_connect
  # One site from the neighbours, as the routed repair keeps for its cells.
  set_placement_padding -instances [get_cells $far_names] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $far_names] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "kit_start: $far_count far wrapper registers buffered"
check_placement -verbose
write_db $stage_dir/route.odb
