source flow/change_list.tcl
foreach name {METAL_START METAL_CHANGES METAL_DIR} {
  if {![info exists ::env($name)]} {
    error "metal_compare: $name is not set"
  }
}
set metal_dir $::env(METAL_DIR)
set reports $metal_dir/reports
set start_file $::env(METAL_START)
set result_file $metal_dir/metal.odb
if {[info exists ::env(METAL_RESULT)]} {
  set result_file $::env(METAL_RESULT)
}
foreach path [list $start_file $result_file $::env(METAL_CHANGES)] {
  if {![file exists $path]} {
    error "metal_compare: $path is missing"
  }
}
file mkdir $reports

# DATABASES
# Each database is written out as DEF by odb, and the wiring of a net is its
# DEF text from the first + after the connections.
proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "metal_compare: $file holds no block"
  }
  return [[$db getChip] getBlock]
}
set start_block [read_block $start_file]
set result_block [read_block $result_file]

# DONT_TOUCH
proc dont_touch_names {block} {
  set names {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      lappend names [$object getName]
    }
  }
  return $names
}
set dont_touch_same [expr {[dont_touch_names $start_block] eq [dont_touch_names $result_block]}]

# EXPECTED NETS
# The nets that a line names, and the nets that its pins had in the start
# database.
set expected {}
foreach change [read_change_list $::env(METAL_CHANGES)] {
  lassign $change number inst_name pin_name net_name
  set inst [$start_block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "metal_compare: line $number: the start database has no pin $inst_name/$pin_name"
  }
  set old_net [[$inst findITerm $pin_name] getNet]
  if {$old_net ne "NULL"} {
    dict set expected [$old_net getName] 1
  }
  if {$net_name ne "-"} {
    dict set expected $net_name 1
  }
}
if {![dict size $expected]} {
  error "metal_compare: $::env(METAL_CHANGES) names no net"
}

# DEF SECTIONS
proc def_section {text name file} {
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name\n" $text]
  if {$first < 0 || $last < $first} {
    error "metal_compare: $file has no $name section"
  }
  return [string range $text [expr {$first + 1}] [expr {$last - 1}]]
}

proc def_nets {section file} {
  if {![regexp {^NETS (\d+) ;} $section -> count]} {
    error "metal_compare: $file has no NETS count"
  }
  set nets {}
  foreach entry [lrange [split [string map {"\n    - " \x01} $section] \x01] 1 end] {
    set name [lindex [split $entry] 0]
    set plus [string first " + " $entry]
    set wiring [expr {$plus < 0 ? "" : [string range $entry $plus end]}]
    dict set nets $name $wiring
  }
  if {[dict size $nets] != $count} {
    error "metal_compare: $file declares $count nets and holds [dict size $nets]"
  }
  return $nets
}

foreach side {start result} block [list $start_block $result_block] {
  set def_file $metal_dir/compare_$side.def
  odb::write_def $block $def_file
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  file delete $def_file
  foreach section {COMPONENTS PINS SPECIALNETS} {
    dict set sections $side $section [def_section $text $section $def_file]
  }
  dict set nets $side [def_nets [def_section $text NETS $def_file] $def_file]
}
unset text
set start_nets [dict get $nets start]
set result_nets [dict get $nets result]

# NETS
set differing {}
set identical 0
set clock_differing 0
set upper_differing 0
foreach name [lsort -unique [concat [dict keys $start_nets] [dict keys $result_nets]]] {
  set before [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : "absent"}]
  set after [expr {[dict exists $result_nets $name] ? [dict get $result_nets $name] : "absent"}]
  if {$before eq $after} {
    incr identical
    continue
  }
  set label [expr {[dict exists $expected $name] ? "changed" : "UNEXPECTED"}]
  set notes {}
  if {[regexp {\+ USE CLOCK} "$before $after"]} {
    lappend notes clock
    incr clock_differing
  }
  set layers [lsort -unique [regexp -all -inline {\mM[789]\M} "$before $after"]]
  if {[llength $layers]} {
    lappend notes [join $layers /]
    incr upper_differing
  }
  set net [$result_block findNet $name]
  if {$net eq "NULL"} {
    lappend notes "not in result"
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend notes "no wires in result"
    set label UNEXPECTED
  }
  lappend differing [list $name $label [join $notes ", "]]
}

# REPORT
set unexpected [llength [lsearch -all -index 1 $differing UNEXPECTED]]
foreach section {COMPONENTS PINS SPECIALNETS} {
  dict set same [string tolower $section] [expr {[dict get $sections start $section] eq [dict get $sections result $section]}]
}
dict set same dont_touch $dont_touch_same
dict for {item equal} $same {
  if {!$equal} {
    incr unexpected
  }
}

set report [open $reports/metal_nets.rpt w]
puts $report "start $start_file"
puts $report "result $result_file"
puts $report "changes $::env(METAL_CHANGES)"
puts $report "expected_nets [lsort [dict keys $expected]]"
puts $report "signal_nets_start [dict size $start_nets]"
puts $report "signal_nets_result [dict size $result_nets]"
puts $report "identical_wiring $identical"
puts $report "differing_wiring [llength $differing]"
puts $report "clock_nets_differing $clock_differing"
puts $report "m7_m8_m9_nets_differing $upper_differing"
dict for {item equal} $same {
  puts $report "$item [expr {$equal ? "identical" : "DIFFERENT"}]"
}
puts $report "unexpected $unexpected"
puts $report "\nNET LABEL NOTES"
foreach net $differing {
  puts $report [string trim [join $net " "]]
}
puts $report "\n[expr {$unexpected ? "FAIL" : "PASS"}]"
close $report
if {$unexpected} {
  error "metal_compare: $unexpected unexpected differences, see $reports/metal_nets.rpt"
}
