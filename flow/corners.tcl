# CORNERS
# Setup is repaired and judged at SS, hold at FF and SS. The SRAM has a
# typical view only, so the same file serves both corners.
set fast_libs {}
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  if {![file exists $fast]} {
    error "corners: no FF view beside $lib"
  }
  lappend fast_libs $fast
}

# Stage databases go to build/flow unless STAGE_DIR names an experiment folder.
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
} else {
  set stage_dir $build_dir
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
