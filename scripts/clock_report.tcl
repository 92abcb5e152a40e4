source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(KIT_DIR)]} {
  source flow/kit.tcl
}

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

# LIMITS
# Each bar can be tightened from the environment (CLOCK_BAR_REGISTER_TT_PS
# and so on) to see it fail on a database that meets it.
proc bar {name default} {
  set variable CLOCK_BAR_${name}_PS
  if {![info exists ::env($variable)]} {
    return $default
  }
  if {![string is double -strict $::env($variable)]} {
    fail "$variable is not a number: $::env($variable)"
  }
  return $::env($variable)
}
set register_slew_tt_ps [bar REGISTER_TT 50.0]   ;# 10 ps under the limit, for the kit update
set macro_slew_tt_ps [bar MACRO_TT 60.0]
set macro_slew_ss_ps [bar MACRO_SS 200.0]   ;# the macro view stops at 227 ps
set advance_ff_ps [bar ADVANCE_FF 70.0]
set read_margin_ps [bar READ_MARGIN 0.0]
set advance_ss_ps 140.0   ;# planned advance at SS, reported only
set port_spread_pct 5.0   ;# port registers, from the mean, of the period

# The read data hold margin takes the SDC's own hold uncertainty of clk.
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
set found [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks clk\]} $sdc_text]
if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
  fail "$sdc_file sets no single numeric hold uncertainty on clk"
}
set hold_uncertainty_ps [lindex $found 1]

# CORNERS
# As in open_corners, with a typical corner added. The SRAM has one view
# for all three.
set database $build_dir/cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {corner_views $slow_libs TT} typical_libs]} {
  fail $typical_libs
}
define_corners ss ff tt
foreach {corner libs} [list ss $slow_libs ff $fast_libs tt $typical_libs] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is read only with extracted parasitics: the flow's own
# for SS and FF and sign-off's typical set for TT.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set routed [expr {[$clock_net getWire] ne "NULL"}]
if {$routed || [info exists ::env(CLOCK_SPEF)]} {
  foreach variable {CLOCK_SPEF CLOCK_SPEF_TT} {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set for $database"
    }
    if {![file readable $::env($variable)]} {
      fail "$variable names $::env($variable), which cannot be read"
    }
  }
  read_spef -corner ss $::env(CLOCK_SPEF)
  read_spef -corner ff $::env(CLOCK_SPEF)
  read_spef -corner tt $::env(CLOCK_SPEF_TT)
  set parasitics "ss and ff $::env(CLOCK_SPEF), tt $::env(CLOCK_SPEF_TT)"
} else {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[info exists kit_dir]} {
    source $kit_dir/setRC.tcl
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
read_built_sdc

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Worst of the rising and falling late slew at one corner.
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach transition {rise fall} {
    set text [string trim [$vertex slew_scenes_string $transition [list $scene] max 0 4]]
    if {![string is double -strict $text]} {
      fail "unreadable slew '$text' at [get_full_name $pin]"
    }
    set worst [expr {max($worst, [ps [sta::time_ui_sta $text]])}]
  }
  return $worst
}

# Clock cells from the clk port down to a clock pin.
proc clock_path {pin} {
  set cells {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return [join [concat [get_full_name [get_ports -of_objects $net]] [lreverse $cells]] " > "]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "[get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    lappend cells "[get_full_name $cell] ([get_property $cell ref_name])"
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      fail "no clock input on [get_full_name $cell]"
    }
  }
  fail "clock path above [get_full_name $pin] is over 100 cells deep"
}

# CLOCK PINS
# Every register and clock gate clock pin, and each SRAM clock pin with its
# arrival.
# Spare pool gates and flops have their clock pins tied low and are left
# out by their exact name pattern.
set spare_pattern {^spare_[0-9]+_[0-9]+_[a-z0-9_]+_[0-9]+$}
set spare_clock_pins 0
set srams {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $spare_pattern [$inst getName]]} {
    if {[string match ICG* $master] || [string match SDFH* $master]} {
      incr spare_clock_pins
    }
  } elseif {$master eq $macro_master} {
    dict set srams [$inst getName] [sta::find_pin "[$inst getName]/clk"]
  } elseif {[string match ICG* $master]} {
    lappend gate_pins [sta::find_pin "[$inst getName]/CLK"]
  }
}
if {![dict size $srams]} {
  fail "$database holds no $macro_master"
}
set srams [lsort -dictionary -stride 2 -index 0 $srams]
set register_pins $gate_pins
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne $macro_master \
      && ![regexp $spare_pattern [get_full_name [$pin instance]]]} {
    lappend register_pins $pin
  }
}

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set sram_arrivals {}
set sram_early {}
dict for {name pin} $srams {
  set vertex [lindex [$pin vertices] 0]
  dict set sram_arrivals $name [::clock_arrival::at_vertex $vertex rise 1]
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    lassign $key clock corner edge
    dict set sram_early $name $corner $time
  }
}

# READ DATA REGISTERS
# The 64 read_data registers of each wrapper, found by the macro's own
# hierarchy. Their clock pins come from the clk register list.
set read_registers {}
dict for {pin corners} [dict get $registers clk] {
  if {[regexp {^(.*\.)read_data\[\d+\][^./]*/[^/]+$} [get_full_name $pin] -> wrapper]} {
    dict lappend read_registers $wrapper $pin
  }
}

# SRAM CLOCK NETS
# The router's length file names nets in the database's escaping, so each
# net is reported alone and its one line is read back.
set wire_file $stage_dir/reports/clock_report_wires.txt
file mkdir $stage_dir/reports
set net_rows {}
set wire_lengths {}
proc wire_length {net} {
  global wire_lengths wire_file routed
  if {!$routed} {
    return -
  }
  if {![dict exists $wire_lengths [get_full_name $net]]} {
    report_wire_length -net $net -detailed_route -file $wire_file
    set channel [open $wire_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $lines] != 2 || [llength [lindex $lines 1]] != 4 || ![string is double -strict [lindex $lines 1 2]]} {
      fail "unparsed wire length of [get_full_name $net] in $wire_file"
    }
    dict set wire_lengths [get_full_name $net] [format %.1f [lindex $lines 1 2]]
  }
  return [dict get $wire_lengths [get_full_name $net]]
}

dict for {name pin} $srams {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "[get_full_name $pin] has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  lappend net_rows [format "%-38s %-20s %-38s %-20s %8s" [get_full_name $pin] [get_full_name $net] \
    [get_full_name $cell] [get_property $cell ref_name] [wire_length $net]]
}

# CLOCK GATES
# The register tree's gates (units, lanes and directory) and the SRAM-side
# gates on the macros' own trunk are listed apart, each with its clock net.
set gate_rows {}
foreach pin $gate_pins {
  set gate [$pin instance]
  set group [expr {[string match {*u_sram.*} [get_full_name $gate]] ? "sram" : "tree"}]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "[get_full_name $pin] has [llength $driver] drivers"
  }
  lappend gate_rows [list $group [get_full_name $gate] $pin $net [get_cells -of_objects $driver] [wire_length $net]]
}
set gate_rows [lsort -decreasing -index 0 [lsort -dictionary -index 1 $gate_rows]]
set gate_counts [dict create tree 0 sram 0]
foreach row $gate_rows {
  dict incr gate_counts [lindex $row 0]
}
if {[dict get $gate_counts tree] == 0 || [dict get $gate_counts sram] != 2 * [dict size $srams]} {
  fail "[dict get $gate_counts tree] register tree gates and [dict get $gate_counts sram] SRAM-side gates for [dict size $srams] macros"
}

# PORT REGISTERS
set port_inputs [get_ports {step_* state_ready fill_* miss_ready ahb_*}]
set port_outputs [get_ports {step_ready state_valid state_data* state_last state_stale fill_ready miss_valid miss_pattern* ahb_hreadyout ahb_hrdata* ahb_hresp}]
set port_registers [port_register_names $port_inputs $port_outputs]

# REPORT
set failures {}
set passes {}
set report [open $stage_dir/reports/clock_report.rpt w]
proc out {line} {
  global report
  puts $report $line
  puts $line
}
out "database $database"
out "parasitics $parasitics"
out "cell libraries [file dirname [lindex $slow_libs 0]]"
out "hold uncertainty on clk $hold_uncertainty_ps ps ($sdc_file)"
out "spare pool clock pins left out $spare_clock_pins"
out ""
out [format "%-38s %-20s %-38s %-20s %8s" "SRAM clock pin" net driver master "wire um"]
out [join $net_rows \n]

set worst_port {}
set worst_advance {}
set worst_margin {}
set greatest_advance {}
set worst_register_slew {}
set worst_macro_slew {}
foreach corner {ss ff tt} {
  out ""
  out [string toupper $corner]

  # insertion and skew
  foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set times {}
    set port_times {}
    dict for {pin corners} [dict get $registers $clock] {
      set time [ps [dict get $corners $corner]]
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    lassign [summary $times] early mean late
    dict set means $clock $corner $mean
    out [format "%-5s registers %6d  insertion mean %6.1f, %6.1f to %6.1f  skew %5.1f ps" \
      $clock [llength $times] $mean $early $late [expr {$late - $early}]]

    # The SRAM wrappers' read registers hang on the macros' own trunk, so the
    # register tree and they are also reported apart.
    set groups {}
    dict for {pin corners} [dict get $registers $clock] {
      set group [expr {[string match {*u_sram.*} [get_full_name [$pin instance]]] ? "sram read" : "tree"}]
      dict lappend groups $group [ps [dict get $corners $corner]]
    }
    if {[dict size $groups] > 1} {
      dict for {group values} $groups {
        lassign [summary $values] group_early group_mean group_late
        out [format "%-5s   %-9s %6d  insertion mean %6.1f, %6.1f to %6.1f  skew %5.1f ps" \
          $clock $group [llength $values] $group_mean $group_early $group_late \
          [expr {$group_late - $group_early}]]
      }
    }
    if {[llength $port_times]} {
      set offset 0.0
      foreach time $port_times {
        set offset [expr {max($offset, abs($time - $mean))}]
      }
      set share [expr {100.0 * $offset / $period}]
      out [format "%-5s port registers %6d  farthest from mean %5.1f ps (%.1f%% of the period)" \
        $clock [llength $port_times] $offset $share]
      if {![dict exists $worst_port $clock] || $share > [lindex [dict get $worst_port $clock] 0]} {
        dict set worst_port $clock [list $share $offset $corner]
      }
    }
  }

  # latest register
  set latest ""
  dict for {pin corners} [dict get $registers clk] {
    if {$latest eq "" || [dict get $corners $corner] > [lindex $latest 1]} {
      set latest [list $pin [dict get $corners $corner]]
    }
  }
  lassign $latest pin time
  out [format "clk   latest register %s at %.1f ps" [get_full_name [$pin instance]] [ps $time]]
  out "      clock path [clock_path $pin]"

  # register clock slew
  set worst ""
  foreach pin $register_pins {
    set slew [pin_slew $pin $corner]
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
  }
  out [format "register and clock gate clock pins %d (%d gates), worst slew %.1f ps (%s)" \
    [llength $register_pins] [llength $gate_pins] [lindex $worst 1] [lindex $worst 0]]
  dict set worst_register_slew $corner $worst

  # SRAM clock pins
  out [format "%-38s %6s %7s  %-15s %6s %6s %5s %6s %6s" \
    "SRAM clock pin" slew advance "latest read" lag clk-q hold margin slack]
  dict for {name pin} $srams {
    set slew [pin_slew $pin $corner]
    set macro [get_full_name $pin]
    if {![dict exists $worst_macro_slew $corner] || $slew > [lindex [dict get $worst_macro_slew $corner] 1]} {
      dict set worst_macro_slew $corner [list $macro $slew]
    }
    set arrivals [dict get $sram_arrivals $name]
    if {![dict exists $arrivals clk $corner]} {
      fail "$macro has no clk arrival at $corner"
    }
    set arrival [ps [dict get $arrivals clk $corner]]
    set advance [expr {[dict get $means clk $corner] - $arrival}]
    if {![dict exists $worst_advance $corner] || $advance < [lindex [dict get $worst_advance $corner] 1]} {
      dict set worst_advance $corner [list $macro $advance]
    }
    if {$corner eq "tt"} {
      out [format "%-38s %6.1f %7.1f" $macro $slew $advance]
      continue
    }

    # Read data hold. The macro's clock to output comes from the timer, so
    # it carries the SDC's early derate. The lag is counted between mean
    # arrivals, like the advance.
    set wrapper [string range $macro 0 [string last . $macro]]
    if {![dict exists $read_registers $wrapper] || [llength [dict get $read_registers $wrapper]] != 64} {
      set count [expr {[dict exists $read_registers $wrapper] ? [llength [dict get $read_registers $wrapper]] : 0}]
      fail "$macro has $count read_data registers on clk in ${wrapper}, not 64"
    }
    set latest ""
    foreach register [dict get $read_registers $wrapper] {
      set time [ps [dict get $registers clk $register $corner]]
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $register $time]
      }
    }
    lassign $latest register time
    set lag [expr {$time - $arrival}]
    set cell [$register instance]
    set path [lindex [find_timing_paths -from $pin -to $cell -path_delay min -scenes $corner \
      -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no hold path from $macro to [get_full_name $cell] at $corner"
    }
    set output_arrival [[[$path path] start_path] arrival]
    set clock_to_output [ps [expr {$output_arrival - [dict get $sram_early $name $corner]}]]
    set hold [ps [$path margin]]
    set margin [expr {$clock_to_output - $hold - $hold_uncertainty_ps - $lag}]
    set slack [ps [$path slack]]
    if {![dict exists $worst_margin $corner] || $margin < [lindex [dict get $worst_margin $corner] 1]} {
      dict set worst_margin $corner [list $macro $margin [get_full_name $cell]]
    }
    if {![dict exists $greatest_advance $corner] || $advance > [lindex [dict get $greatest_advance $corner] 1]} {
      dict set greatest_advance $corner [list $macro $advance $clock_to_output]
    }
    regexp {read_data\[\d+\]} [get_full_name $cell] short
    out [format "%-38s %6.1f %7.1f  %-15s %6.1f %6.1f %5.1f %6.1f %6.1f" \
      $macro $slew $advance $short $lag $clock_to_output $hold $margin $slack]
  }
  lassign [dict get $worst_advance $corner] name advance
  set planned [expr {$corner eq "ss" ? [format ", planned %.0f ps" $advance_ss_ps] : ""}]
  out [format "SRAM clock advance, least %.1f ps (%s)%s" $advance $name $planned]

  if {$corner ne "tt"} {
    set path [lindex [find_timing_paths -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "direction == input"] \
      -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path ne ""} {
      out [format "hold at SRAM inputs, worst slack %.1f ps" [ps [$path slack]]]
    }
  }
}

# CLOCK GATE TABLE
out ""
out [format "%-5s %-42s %-22s %-44s %-30s %8s %7s" group "clock gate" master "clock net" driver "wire um" "TT ps"]
set worst_gate_slew {}
foreach row $gate_rows {
  lassign $row group name pin net driver length
  set slew [pin_slew $pin tt]
  if {![dict exists $worst_gate_slew $group] || $slew > [lindex [dict get $worst_gate_slew $group] 1]} {
    dict set worst_gate_slew $group [list [get_full_name $pin] $slew]
  }
  out [format "%-5s %-42s %-22s %-44s %-30s %8s %7.1f" $group $name \
    [get_property [$pin instance] ref_name] [get_full_name $net] [get_full_name $driver] $length $slew]
}

# BARS
proc judge {pass label detail} {
  global failures passes
  if {$pass} {
    lappend passes "$label: $detail"
  } else {
    lappend failures "$label: $detail"
  }
}

lassign [dict get $worst_register_slew tt] name slew
judge [expr {$slew <= $register_slew_tt_ps}] "register clock slew at TT" \
  [format "worst %.1f ps (%s), bar %.0f ps" $slew $name $register_slew_tt_ps]
foreach {corner limit} [list tt $macro_slew_tt_ps ss $macro_slew_ss_ps] {
  lassign [dict get $worst_macro_slew $corner] name slew
  judge [expr {$slew <= $limit}] "SRAM clock slew at [string toupper $corner]" \
    [format "worst %.1f ps (%s), bar %.0f ps" $slew $name $limit]
}
lassign [dict get $worst_advance ff] name advance
judge [expr {$advance >= $advance_ff_ps}] "SRAM clock advance at FF" \
  [format "least %.1f ps (%s), bar %.0f ps" $advance $name $advance_ff_ps]
dict for {clock worst} $worst_port {
  lassign $worst share offset corner
  judge [expr {$share <= $port_spread_pct}] "port registers of $clock" \
    [format "farthest %.1f ps from the mean at %s, %.1f%% of the period, bar %.0f%%" \
    $offset [string toupper $corner] $share $port_spread_pct]
}
# The least advance at SS must stay under the macro's clock to output. The
# greatest is reported beside it, since only the wrapper registers, whose
# own margin is judged below, take the macro's read data.
lassign [dict get $worst_advance ss] name advance
lassign [dict get $greatest_advance ss] greatest_name greatest clock_to_output
judge [expr {$advance < $clock_to_output}] "SRAM clock advance at SS" \
  [format "least %.1f ps (%s), greatest %.1f ps (%s), clock to output %.1f ps" \
  $advance $name $greatest $greatest_name $clock_to_output]
foreach corner {ss ff} {
  lassign [dict get $worst_margin $corner] name margin register
  judge [expr {$margin > $read_margin_ps}] "read data hold margin at [string toupper $corner]" \
    [format "least %.1f ps (%s to %s), must exceed %.0f ps" $margin $name $register $read_margin_ps]
}

out ""
foreach line $passes {
  out "PASS $line"
}
foreach line $failures {
  out "FAIL $line"
}
close $report
if {[llength $failures]} {
  fail "[llength $failures] targets missed"
}
puts "PASS clock_report: clock slews, SRAM clock advance, read data hold and port registers within their targets"
