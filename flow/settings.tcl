# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set sdc_file constraints/eie_engine.sdc

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach flavor {L R SL} {
  set vt [string map {L LVT R RVT SL SLVT} $flavor]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# The platform bars the small drive strengths. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
# 4995 sites by 666 rows, a 3:2 core. The die is 3:2 as well, so the west and
# east margins are wider than the north and south ones. The south margin is a
# multiple of the row height and the M4 pitch, which keeps the macro pins on
# track, and the west margin a whole number of sites.
set site asap7sc7p5t
set core_margin_x 3.24
set core_margin_y 2.16
set core_width 269.73
set core_height 179.82
set west_strip 28.0
set east_block 52.0
set macro_halo 2.0
set pin_channel 6.0
set scratch_gap 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set side_pin_layer M4
set edge_pin_layer M5
set pin_length 0.2

# TRACKS
# M7 tracks come in bands of 48, of which the last 16 are left to top-level
# routes between engines.
set m7_band_tracks 48
set m7_reserved_tracks 16

# POWER
set power_pin_layer M9
set m7_strap_width 0.288
set m7_strap_pitch [expr {4 * $m7_band_tracks * 0.064}]
set mesh_strap_width 1.6
set mesh_strap_pitch 24.576
# The core grid's straps end this far from a macro's top and bottom edges,
# inside the 2 um placement halo, so that they reach the rail of the row
# against the halo. At 2 um they stopped 26 nm short of it.
set grid_halo_rows 1.5

# SCAN
set core_chains 31
set bus_chains 1
set chain_limit 600

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set max_fanout 16

# REPAIR
# Routed parasitics raised slews by up to a fifth over the global-route
# estimates (route-2: 5 pins over 0.32 ns after global routing, 90 after
# extraction, worst 0.393 ns), so every repair before detailed routing keeps
# 20% below the slew and capacitance limits.
set slew_margin 20
set cap_margin 20

# CLOCK TREE
# A register tree clock gate farther than this from its driver gets a
# buffer of its own (flow/cts.tcl).
set clock_gate_reach 15

# MACRO CLOCK GUIDES
# An SRAM clock net whose gate stands more than this far from the macro pin
# is guided over the macro, this far inside its edge, with its upright leg
# on this layer (flow/macro_clock_guides.tcl).
set macro_clock_reach 15
set macro_clock_inset 1.5
set macro_clock_upright M7

proc read_libraries {} {
  global slow_libs macro_lib
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty $macro_lib
}

proc open_stage {odb} {
  global platform_dir sdc_file dont_use signal_layers clock_layers
  read_libraries
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
