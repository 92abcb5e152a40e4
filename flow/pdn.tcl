source flow/settings.tcl
open_stage $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 pair sits in the routable part of every fourth M7 band, 0.2 um in
# from the band edge. Offsets count from the core edge, bands from the die
# edge, hence the west margin below.
set band_width [expr {$m7_band_tracks * 0.064}]
set m7_offset [expr {$band_width + 0.2 - $core_margin_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.712 \
  -pitch $m7_strap_pitch -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing 2.0 \
  -pitch $mesh_strap_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing 2.0 \
  -pitch $mesh_strap_pitch -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays are denser than the DRC deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, met by M5 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $grid_halo_rows $macro_halo $grid_halo_rows]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
