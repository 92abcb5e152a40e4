source flow/settings.tcl
source flow/corners.tcl
open_corners $stage_dir/place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before or after the registers. Each macro's clock gate and read gate are
# taken off the clk net here and hung on a trunk of their own after the tree,
# and the read data registers leave the read gate's net. On the register tree
# those registers were its latest sinks, 300 ps after the macro at SS, and
# needed thousands of hold buffers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regsub {macro$} [$inst getName] {} wrapper
  set clock_gate [$block findInst ${wrapper}clock_gate]
  set read_gate [$block findInst ${wrapper}read_gate]
  if {$clock_gate eq "NULL" || $read_gate eq "NULL"} {
    error "cts: no clock gate or read gate beside [$inst getName]"
  }
  if {[[$inst findITerm clk] getNet] ne [[$clock_gate findITerm GCLK] getNet]} {
    error "cts: [$inst getName] is not clocked by [$clock_gate getName]"
  }
  set registers {}
  foreach term [[[$read_gate findITerm GCLK] getNet] getITerms] {
    set other [$term getInst]
    if {$other eq $read_gate} {
      continue
    }
    if {[string first $wrapper [$other getName]] != 0 || [[$term getMTerm] getName] ne "CLK"} {
      error "cts: [$other getName] hangs on the read gate of $wrapper"
    }
    lappend registers $term
  }
  if {[llength $registers] != 64} {
    error "cts: [llength $registers] read data registers behind [$read_gate getName]"
  }
  foreach term [list [$clock_gate findITerm CLK] [$read_gate findITerm CLK] {*}$registers] {
    $term disconnect
  }
  lappend srams [list $inst $clock_gate $read_gate $registers]
}

# CLOCK TREE
# Clock wires are planned on M5, whose resistance is a third of the
# platform's clock estimate.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -apply_ndr none
repair_clock_nets

# FAR SINKS
# The tree builder left a few leaves spread over up to 90 um. On route-5
# three registers 64 to 91 um from their leaf buffer read 61 to 63 ps of
# clock-pin slew at typical. Each sink more than 40 um from its leaf buffer
# gets an SLVT BUFx6f beside it, fed like the leaf buffer so that it arrives
# about as early as its neighbours.
set far_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

proc buffer_far_sinks {terms name reach} {
  global block far_master
  set count 0
  foreach term $terms {
    set net [$term getNet]
    set leaf [[$net getFirstOutput] getInst]
    lassign [$leaf getLocation] driver_x driver_y
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set buffer [odb::dbInst_create $block $far_master "${name}_far_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "${name}_far_$count"]
    $far_net setSigType CLOCK
    $term disconnect
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    $term connect $far_net
    incr count
  }
  return $count
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaf_nets $net
  }
}
set far_count 0
set leaf_index 0
foreach net $leaf_nets {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
      lappend sinks $term
    }
  }
  incr far_count [buffer_far_sinks $sinks "clock_leaf_$leaf_index" [ord::microns_to_dbu 40]]
  incr leaf_index
}
puts "cts: $far_count far sinks of the register tree buffered"

# CLOCK GATE BUFFERS
# The tree builder hangs the unit, lane and directory gates on upper nets of
# the tree, to balance the levels below them, so a gate can sit at the far
# end of a long net. On route-7 the directory gate stood 77 um from its
# driver on 124 um of wire and read 57.3 ps of slew at typical. Each gate
# more than 15 um from its driver gets a buffer beside it on the same net,
# as a leaf would. The SRAM gates are off the tree at this point.
set gate_buffer_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu $clock_gate_reach]} {
    continue
  }
  set name "clock_gate_buffer_$gate_buffer_count"
  set buffer [odb::dbInst_create $block $far_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block $name]
  $gate_net setSigType CLOCK
  $term disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gate_net
  $term connect $gate_net
  incr gate_buffer_count
}
puts "cts: $gate_buffer_count register tree clock gates buffered"

# SRAM ADVANCE
# Both gates of each macro sit at its clock pin, on a short trunk of their
# own straight from the clk port. Taps on the register tree arrived too late
# and loaded it, so the macros led the registers by only 18 ps at FF. The
# trunk and its gates are SLVT to keep their delay short.
#
# The north row's clock pins lie 44 um up their pin channels from the nearest
# row. On that wire one ICGx4 per macro read 96 ps of slew at typical with
# placement parasitics, so the clock gate is an ICGx8DC. A double-width rule
# on these nets took the routed pins to 85 ps but broke the Rect Only, short
# and spacing rules at the macro pins on route-5, so the nets take the
# default rule. The global route stage guides the far nets over the macros
# on M7 (flow/macro_clock_guides.tcl).
set clock_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set read_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set station_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set read_buffer_count 0
set read_chains {}

# READ REGISTER TREE
# The 64 read data registers of a macro do not stay beside it: the placer
# spreads some macros' registers over 126 x 69 um towards their loads. On
# one BUFx12f their net reached 253 ps of clock slew at typical in run
# signoff-3, against the 60 ps limit. They are split here by repeated halving
# at the median of the longer side, and every half gets a BUFx6f at its
# centre, so each net carries two buffers or a leaf of 4 to 16 registers over
# a short span. A macro takes the fewest levels (2 to 4) at which every leaf
# spans at most 20 um (width plus height).
set read_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set read_leaf_span [ord::microns_to_dbu 20]

proc term_location {term} {
  lassign [[$term getInst] getLocation] x y
  return [list $x $y]
}

proc extent {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_terms {terms} {
  lassign [extent $terms] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [term_location $term] $axis] [$term getId] $term]
  }
  set sorted {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc compare_keys {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

proc leaf_groups {terms levels} {
  if {$levels == 0} {
    return [list $terms]
  }
  set groups {}
  foreach half [split_terms $terms] {
    lappend groups {*}[leaf_groups $half [expr {$levels - 1}]]
  }
  return $groups
}

proc read_tree_levels {register_sets} {
  global read_leaf_span
  for {set levels 2} {$levels < 4} {incr levels} {
    set fits 1
    foreach registers $register_sets {
      foreach group [leaf_groups $registers $levels] {
        if {[tcl::mathop::+ {*}[extent $group]] > $read_leaf_span} {
          set fits 0
        }
      }
    }
    if {$fits} {
      return $levels
    }
  }
  return 4
}

# Builds the tree below net and returns the input pins of its top buffers.
proc read_tree {terms net name levels} {
  global block read_buffer_master read_buffer_count
  if {$levels == 0} {
    foreach term $terms {
      $term connect $net
    }
    return {}
  }
  set tops {}
  set side 0
  foreach half [split_terms $terms] {
    set sum_x 0
    set sum_y 0
    foreach term $half {
      lassign [term_location $term] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $read_buffer_master "${name}_$side"]
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend tops [$buffer findITerm A]
    set below [odb::dbNet_create $block "${name}_$side"]
    $below setSigType CLOCK
    [$buffer findITerm Y] connect $below
    incr read_buffer_count
    read_tree $half $below "${name}_$side" [expr {$levels - 1}]
    incr side
  }
  return $tops
}
# FAR READ REGISTERS
# A macro whose registers need four levels can still leave one far from its
# leaf buffer. On signoff-4 the farthest, 67.5 um away, read 58.9 ps of
# clock-pin slew at typical, too close to the 60 ps limit for the kit
# update's raised wire capacitance, so the reach is 30 um here.
set read_far_reach [ord::microns_to_dbu 30]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax] - [ord::microns_to_dbu $east_block]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set east_x [expr {[$core xMax] - [ord::microns_to_dbu $east_block]}]
set pair_reach [ord::microns_to_dbu 10]
set row_reach [ord::microns_to_dbu 1]
set stations {}
set station_groups {}
set count 0
foreach sram $srams {
  lassign $sram inst clock_gate read_gate registers
  lassign [[$inst findITerm clk] getAvgXY] -> x y
  $clock_gate swapMaster $clock_gate_master
  $read_gate swapMaster $read_gate_master
  foreach gate [list $clock_gate $read_gate] {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  }

  set before $read_buffer_count
  set levels [read_tree_levels [list $registers]]
  set read_net [[$read_gate findITerm GCLK] getNet]
  set tops [read_tree $registers $read_net "sram_read_clock_buffer_$count" $levels]
  set far [buffer_far_sinks $registers "sram_read_clock_buffer_$count" $read_far_reach]
  incr read_buffer_count $far
  set register_pins {}
  foreach term $registers {
    lappend register_pins [sta::find_pin "[[$term getInst] getName]/CLK"]
  }
  dict set read_chains $count [list $read_net $tops $register_pins 0]
  puts "cts: [llength $registers] read data registers of [$inst getName] behind\
    [expr {$read_buffer_count - $before}] buffers in $levels levels, $far of them beside far registers"

  if {$x > $east_x} {
    set group east
  } else {
    set group [expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $middle_x ? "east" : "west"}]
  }
  set station ""
  dict for {key loads} $stations {
    lassign $key station_x station_y
    if {abs($station_x - $x) < $pair_reach && abs($station_y - $y) < $row_reach} {
      set station $key
      break
    }
  }
  if {$station eq ""} {
    set station [list $x $y]
    dict set station_groups $station $group
  }
  dict lappend stations $station [$clock_gate findITerm CLK] [$read_gate findITerm CLK]
  incr count
}

# TRUNK
# One buffer under the clk pin at the edge of the north macro row, one at the
# centre of each group of macros, and one for the four gates of each pin
# channel. A branch that drove every gate of its group directly spanned up
# to 90 um, and its gates' clock pins read 83 ps of slew at typical.
proc centre_buffer {name master loads} {
  global block
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return [$buffer findITerm A]
}

set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
set tree_loads {}
foreach load [$clock_net getITerms] {
  if {[$load isInputSignal]} {
    lappend tree_loads $load
  }
}
if {![llength $tree_loads]} {
  error "cts: the clk port drives no tree"
}
lassign [$clock_term getFirstPinLocation] -> pin_x
set macro_height [[[ord::get_db] findMaster $macro_master] getHeight]
set root_y [expr {[$core yMax] - $macro_height - [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
set trunk_root [odb::dbInst_create $block $root_master sram_clock_root]
$trunk_root setLocation $pin_x $root_y
$trunk_root setPlacementStatus PLACED
[$trunk_root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
[$trunk_root findITerm Y] connect $trunk

set branch_loads {}
set index 0
dict for {station loads} $stations {
  dict lappend branch_loads [dict get $station_groups $station] \
    [centre_buffer "sram_clock_station_$index" $station_master $loads]
  incr index
}
dict for {group loads} $branch_loads {
  [centre_buffer "sram_clock_branch_$group" $branch_master $loads] connect $trunk
}
global_connect
detailed_placement -max_displacement {30 60}

# REGISTER TREE DELAY
# The SRAM trunk spans the core like the register tree, so it lands within
# about 15 ps of the mean register at FF. Delay buffers go in ahead of the
# register tree's root until every macro leads the tree's mean by 76 ps at
# FF, since the clock report, which averages early and late arrivals, read
# 4.7 ps less than this estimate. The advance at SS is about 2.3 times as
# large.
# All registers share the cells, so they add no skew between registers. The
# wrapper registers are left out of the mean, because they are brought to it
# below.
proc least_advance {corner} {
  global block macro_master
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![string match {*u_sram.*} [sta::get_full_name $pin]]} {
      set total [expr {$total + [dict get $corners $corner]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set least ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    set advance [expr {$mean - [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]}]
    if {$least eq "" || $advance < $least} {
      set least $advance
    }
  }
  puts [format "cts: %s tree register mean %.1f ps, least SRAM advance %.1f ps" $corner [expr {$mean * 1e12}] [expr {$least * 1e12}]]
  return $least
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The delay is a chain of plain buffers. An HB4 delay cell gave the same
# advance at FF, but at SS its delay grows so much more than the trunk's that
# the advance passed the macro's 196 ps clock-to-output, and the wrapper
# registers then missed hold from the macro.
set advance_target 76e-12
set delay_master BUFx2_ASAP7_75t_L
set delay_place [[[lindex $tree_loads 0] getInst] getLocation]

proc insert_delay {name} {
  global block clock_net tree_loads delay_place delay_master
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
  $delay setLocation {*}$delay_place
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  [$delay findITerm Y] connect $delayed
  foreach load $tree_loads {
    $load disconnect
    $load connect $delayed
  }
  [$delay findITerm A] connect $clock_net
  set tree_loads [list [$delay findITerm A]]
  global_connect
  detailed_placement -max_displacement {30 60}
  estimate_parasitics -placement
}

for {set stage 0} {[least_advance ff] < $advance_target} {incr stage} {
  if {$stage == 12} {
    error "cts: twelve delay buffers ahead of the register tree do not reach the SRAM advance"
  }
  insert_delay "clock_delay_$stage"
}
puts "cts: $stage delay buffers ahead of the register tree"

# READ REGISTER DELAY
# Each macro's read data registers must arrive close to the register tree, or
# the scan chains and the read data miss hold where they pass between the
# two. They must also arrive early enough after the macro clock, since the
# typical-only macro view gives the same clock-to-output (196 ps, early) at
# every corner while the lag grows with the corner. A lead of 10 to 20 ps
# over the tree at FF left one macro 34 ps short of that margin at SS with
# placement parasitics. Buffers go in behind each read gate, one at a time
# per macro, until the registers' mean at FF is between 45 and 35 ps ahead of
# the tree's. Scan inputs that miss hold across the boundary get delay cells
# of their own after repair.
# Steering at FF alone left the margin at SS to chance: a BUFx2 delays about
# 20 ps at FF and 43 ps at SS, so on route-8 macro 11 took a fifth buffer
# and its margin at SS was 16.2 ps at placement and -3.2 ps on the ECO
# level's routed database. A buffer is therefore taken out again, and the
# macro steered no further, when it leaves the latest read register's margin
# at SS below 40 ps on placement parasitics, the margin being the macro
# view's clock to output (196.2 ps, the same at every corner) less 14 ps for
# the register's hold time and the SDC's hold uncertainty (6 and 8 ps) less
# the register's lag behind the macro clock. Route-8 lost 13.5 ps (base) and
# 19.4 ps (ECO level) of that margin from placement to the final database.
puts "cts: $read_buffer_count buffers in the wrapper register trees"

set read_lead 45e-12
set read_clock_to_output 196.2e-12
set read_hold_allowance 14e-12
set read_margin_floor 40e-12

proc read_margin_ss {macro} {
  global srams read_chains read_clock_to_output read_hold_allowance
  sta::worst_slack_cmd max
  set inst [lindex $srams $macro 0]
  set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
  set macro_arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk ss]
  set latest ""
  foreach pin [lindex [dict get $read_chains $macro] 2] {
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk ss]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return [expr {$read_clock_to_output - $read_hold_allowance - ($latest - $macro_arrival)}]
}

# Takes out the last delay buffer behind a macro's read gate.
proc remove_read_delay {macro} {
  global read_chains
  lassign [dict get $read_chains $macro] tail leaves registers length
  set delay [[$tail getFirstOutput] getInst]
  set before [[$delay findITerm A] getNet]
  foreach term $leaves {
    $term disconnect
    $term connect $before
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $tail
  dict set read_chains $macro [list $before $leaves $registers [expr {$length - 1}]]
}

proc read_lags {} {
  global read_chains
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![string match {*u_sram.*} [sta::get_full_name $pin]]} {
      set total [expr {$total + [dict get $corners ff]}]
      incr count
    }
  }
  set tree_mean [expr {$total / $count}]
  set lags {}
  dict for {macro chain} $read_chains {
    set sum 0.0
    set registers [lindex $chain 2]
    foreach pin $registers {
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk ff]}]
    }
    dict set lags $macro [expr {$sum / [llength $registers] - $tree_mean}]
  }
  return $lags
}

set read_held {}
for {set round 0} {$round <= 12} {incr round} {
  set late {}
  dict for {macro lag} [read_lags] {
    if {$lag < -$read_lead && $macro ni $read_held} {
      lappend late $macro
    }
  }
  if {![llength $late]} {
    break
  }
  if {$round == 12} {
    error "cts: twelve buffers behind the read gates leave macros $late early"
  }
  foreach macro $late {
    lassign [dict get $read_chains $macro] tail leaves registers length
    lassign [[[$tail getFirstOutput] getInst] getLocation] x y
    set name "sram_read_clock_delay_${macro}_$length"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $tail
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$delay findITerm Y] connect $delayed
    foreach term $leaves {
      $term disconnect
      $term connect $delayed
    }
    dict set read_chains $macro [list $delayed $leaves $registers [expr {$length + 1}]]
  }
  global_connect
  detailed_placement -max_displacement {30 60}
  estimate_parasitics -placement
  set removed {}
  foreach macro $late {
    set margin [read_margin_ss $macro]
    if {$margin < $read_margin_floor} {
      remove_read_delay $macro
      lappend read_held $macro
      lappend removed $macro
      puts [format "cts: macro %d, buffer %d taken out again, read data margin at SS %.1f ps with it" \
        $macro [expr {[lindex [dict get $read_chains $macro] 3] + 1}] [expr {$margin * 1e12}]]
    }
  }
  if {[llength $removed]} {
    global_connect
    detailed_placement -max_displacement {30 60}
    estimate_parasitics -placement
  }
}
dict for {macro lag} [read_lags] {
  puts [format "cts: macro %d, %d buffers, read data registers %.1f ps from the tree mean at FF, margin at SS %.1f ps" \
    $macro [lindex [dict get $read_chains $macro] 3] [expr {$lag * 1e12}] [expr {[read_margin_ss $macro] * 1e12}]]
}

# PORT REGISTERS
# The SDC measures every port budget from the mean register arrival, and the
# clock report holds the port registers of clk within 5% of the period
# (62.5 ps) of it at SS. On route-9 the 16 refill_key registers of the
# directory, which drive miss_pattern, shared one leaf below a slow net of
# the directory's gated tree (clkbuf_2_2_0, 45 fF and 56 ps of slew at SS)
# and arrived 63.5 ps after the mean on the final database, 12.6 ps more
# than at this stage; every other port register lay within 38 ps of it.
# Port registers more than 40 ps after the mean at SS here are taken off
# their leaf, one group per leaf, onto a buffer of the leaf's master beside
# them and fed like the leaf. A fresh buffer fed like the leaf sees the
# leaf's input slew, so while its group stays late it is fed one level
# higher, at most three times.
set port_late 40e-12
set port_inputs [get_ports {step_* state_ready fill_* miss_ready}]
set port_outputs [get_ports {step_ready state_valid state_data* state_last state_stale fill_ready miss_valid miss_pattern*}]
set port_registers [port_register_names $port_inputs $port_outputs]
if {![dict size $port_registers]} {
  error "cts: no port registers of clk found"
}

proc late_port_pins {} {
  global port_registers port_late
  sta::worst_slack_cmd max
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $arrivals {
    set total [expr {$total + [dict get $corners ss]}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set late {}
  set farthest 0.0
  dict for {pin corners} $arrivals {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set offset [expr {[dict get $corners ss] - $mean}]
    set farthest [expr {max($farthest, abs($offset))}]
    if {$offset > $port_late} {
      lappend late [sta::sta_to_db_pin $pin]
    }
  }
  puts [format "cts: %d port registers of clk, farthest %.1f ps from the mean at SS, %d later than %.0f ps" \
    [dict size $port_registers] [expr {$farthest * 1e12}] [llength $late] [expr {$port_late * 1e12}]]
  return $late
}

set port_buffers {}
for {set round 0} {$round <= 3} {incr round} {
  set late [late_port_pins]
  if {![llength $late]} {
    break
  }
  if {$round == 3} {
    error "cts: port registers still late after three rounds"
  }
  set groups {}
  foreach term $late {
    dict lappend groups [[$term getNet] getName] $term
  }
  dict for {name terms} $groups {
    set net [[lindex $terms 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] in $port_buffers} {
      # Feed the group's own buffer one level higher.
      set above [[[$driver findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || [[$above getInst] findITerm A] eq "NULL"} {
        error "cts: no buffer above [$driver getName]"
      }
      set feed [[[$above getInst] findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $feed
      puts "cts: [$driver getName] now fed from [$feed getName]"
      continue
    }
    if {[$driver findITerm A] eq "NULL"} {
      error "cts: late port registers on [$net getName], which no buffer drives"
    }
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer_name "clock_port_buffer_[llength $port_buffers]"
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block $buffer_name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    foreach term $terms {
      $term disconnect
      $term connect $buffer_net
    }
    lappend port_buffers $buffer_name
    puts "cts: [llength $terms] late port registers of [$net getName] moved to $buffer_name"
  }
  global_connect
  detailed_placement -max_displacement {30 60}
  estimate_parasitics -placement
}
least_advance ff
least_advance ss
write_db $stage_dir/cts_tree.odb

# BUILT TREE
estimate_parasitics -placement
read_built_sdc
report_clock_latency -clocks clk -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
# Slew and capacitance are repaired in the flow mode, where scan_en and
# scan_mode are not constants, so their trees and the test enables of the
# added gates are buffered too. Setup is repaired in the functional mode,
# because the flow mode also times the scan_mode reset bypass to the ports,
# which only shift uses at 10 ns. Hold is repaired in the flow mode on both
# corners, so the shift paths from QN to SI are covered, with 10 ps of
# margin for the change from placement parasitics to extracted ones. The
# shift mode's own hold is repaired in a session of its own (shift_hold.tcl).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set ::SIGNOFF_MODE func
read_built_sdc
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 10
report_worst_slack -max -digits 1

unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
unset ::SIGNOFF_MODE
read_built_sdc
delay_scan_inputs 10 -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# DETAILED PLACEMENT
detailed_placement -max_displacement {30 60}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $stage_dir/cts_flow.odb
