# CORNERS
# Setup is repaired and judged at SS, hold at FF and SS. The SRAM has a
# typical view only, so the same file serves both corners.
proc corner_views {libs corner} {
  set views {}
  foreach lib $libs {
    set view [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
    if {![file exists $view]} {
      error "corners: no $corner view beside $lib"
    }
    lappend views $view
  }
  return $views
}
set fast_libs [corner_views $slow_libs FF]

# Stage databases go to build/flow unless STAGE_DIR names an experiment folder.
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
} else {
  set stage_dir $build_dir
}

# Names of the registers that start a path from one of the inputs or end a
# path to one of the outputs, as a dict of name to 1. A path list lives only
# until the next search, so each is read at once. Used by the clock-tree
# stage and the clock report.
proc port_register_names {inputs outputs} {
  set names {}
  foreach search [list [list -from $inputs] [list -to $outputs]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
      foreach end {startpoint endpoint} {
        if {![catch {get_cells -of_objects [get_property $path $end]} cell] && [llength $cell]} {
          dict set names [get_full_name $cell] 1
        }
      }
    }
  }
  return $names
}

proc open_corners {odb} {
  global platform_dir sdc_file dont_use signal_layers clock_layers
  global slow_libs fast_libs macro_lib
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
  read_liberty -corner ss $macro_lib
  read_liberty -corner ff $macro_lib
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance. These are the
  # extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The SDC measures port budgets from the mean register arrival once the tree
# exists, so it is read again with the flag set.
proc read_built_sdc {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# Hold repair buffers a driver for all its loads, so it leaves a scan input
# whose driver also feeds setup-critical logic (RSZ-0064), and it spends up
# to five BUFx2 on one that it can mend. Delay cells go in front of each SI
# pin that misses hold instead, ahead of hold repair. Only the 10 ns shift
# path uses that pin. Each round takes a larger cell for a larger miss.
proc delay_scan_inputs {margin_ps parasitics} {
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set misses {}
    foreach corner {ff ss} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin_ps \
          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[string match */SI $name]} {
          set slack [get_property $path slack]
          if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
            dict set misses $name [list $pin $slack]
          }
        }
      }
    }
    if {![dict size $misses]} {
      break
    }
    dict for {name miss} $misses {
      lassign $miss pin slack
      set short [expr {$margin_ps - $slack}]
      if {$short > 40} {
        set cell HB4xp67_ASAP7_75t_L
      } elseif {$short > 15} {
        set cell HB2xp67_ASAP7_75t_L
      } else {
        set cell BUFx2_ASAP7_75t_L
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "scan_hold_$inserted" -net_name "scan_hold_$inserted"
      incr inserted
    }
    estimate_parasitics $parasitics
  }
  puts "delay_scan_inputs: $inserted delay cells in front of SI pins"
}
