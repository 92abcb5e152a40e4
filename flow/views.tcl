source flow/settings.tcl
source flow/corners.tcl

# One session per corner, because with both corners loaded the fast model
# takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $stage_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $stage_dir/final.spef

# The timing model would count the driving cell of the clock ports into
# every arc, so the views read the functional constraints without
# set_driving_cell.
set views $stage_dir/views
file mkdir $views
set source [open $sdc_file]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc_file $views/constraints_$corner.sdc
set copy [open $sdc_file w]
puts $copy $constraints
close $copy
set ::SIGNOFF_MODE func
read_sdc $sdc_file
read_built_sdc

write_timing_model -library_name eie_engine_$corner -cell_name eie_engine $views/eie_engine_$corner.lib

# The corner-free views come from the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/eie_engine.lef
  write_sdc -no_timestamp $views/eie_engine.sdc
  write_verilog $views/eie_engine.v
  file copy -force $stage_dir/final.spef $views/eie_engine.spef
}
