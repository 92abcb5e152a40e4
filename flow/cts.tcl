source flow/settings.tcl
source flow/corners.tcl
open_corners $stage_dir/place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before or after the registers. They are taken off their gated nets here
# and clocked after the tree from gates of their own.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# CLOCK TREE
# Clock wires are planned on M5, whose resistance is a third of the
# platform's clock estimate.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -apply_ndr none
repair_clock_nets

# SRAM ADVANCE
# The gated trees are too shallow to lead their registers by 70 ps at FF, so
# each macro pair gets a copy of its unit's clock gate, with the same enable
# and test enable, clocked from an early net of the main tree. The copy is
# an ICGx4 because it drives two 25 fF clock pins. Its clock net is the one
# nearest to the pair among those that arrive early enough at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend register_times [dict get $corners ss]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set sram_advance 170e-12
set gate_delay 35e-12
set latest [expr {$mean_arrival - $sram_advance - $gate_delay}]
set earliest [expr {$latest - 60e-12}]

set trunk {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set time [::clock_arrival::at_vertex [lindex [[sta::find_pin [$driver getName /]] vertices] 0] rise 1]
    set time [dict get $time clk ss]
    if {$time >= $earliest && $time <= $latest} {
      lappend trunk [list $net [$driver getAvgXY]]
    }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$load isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}
if {![llength $trunk]} {
  error "cts: no net of the main tree arrives early enough for the SRAM clock gates"
}

# Pair mates share a gated net and face each other across one channel.
set pair_reach [ord::microns_to_dbu 10]
set row_reach [ord::microns_to_dbu 1]
set pairs {}
set left $sram_clocks
while {[llength $left]} {
  set left [lassign $left pin net]
  lassign [$pin getAvgXY] -> x y
  set mate ""
  foreach {other other_net} $left {
    lassign [$other getAvgXY] -> other_x other_y
    if {$other_net eq $net && abs($other_x - $x) < $pair_reach && abs($other_y - $y) < $row_reach} {
      set mate $other
      break
    }
  }
  if {$mate eq ""} {
    error "cts: [[$pin getInst] getName] has no pair mate"
  }
  set index [lsearch -exact $left $mate]
  set left [lreplace $left $index [expr {$index + 1}]]
  lappend pairs [list $pin $mate $net]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set count 0
foreach pair $pairs {
  lassign $pair pin mate net
  set original [[$net getFirstOutput] getInst]
  lassign [$pin getAvgXY] -> x y
  lassign [$mate getAvgXY] -> mate_x mate_y
  set x [expr {($x + $mate_x) / 2}]

  set best ""
  foreach candidate $trunk {
    lassign $candidate trunk_net location
    lassign $location -> trunk_x trunk_y
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $trunk_net $distance]
    }
  }

  set gate [odb::dbInst_create $block $gate_master "sram_clock_gate_$count"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lindex $best 0]
  [$gate findITerm ENA] connect [[$original findITerm ENA] getNet]
  [$gate findITerm SE] connect [[$original findITerm SE] getNet]
  set gated [odb::dbNet_create $block "sram_clock_$count"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  $pin connect $gated
  $mate connect $gated
  puts "cts: [[$pin getInst] getName] and [[$mate getInst] getName] behind [$gate getName] on [[lindex $best 0] getName]"
  incr count
}
global_connect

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
# margin for the change from placement parasitics to extracted ones.
repair_design
set ::SIGNOFF_MODE func
read_built_sdc
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 10
report_worst_slack -max -digits 1

unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
unset ::SIGNOFF_MODE
read_built_sdc
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_design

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
write_db $stage_dir/cts.odb
