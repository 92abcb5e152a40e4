source flow/settings.tcl
source flow/corners.tcl
if {[info exists ::env(KIT_DIR)]} {
  source flow/kit.tcl
}
open_corners $stage_dir/eco.odb
set reports $stage_dir/reports
file mkdir $reports

# FILL
# Every row is filled, and each gap takes the filler of its neighbours' Vt
# implant, so all three flavours are offered. Taps and endcaps stay where
# the floorplan put them. A metal-only level starts filled and keeps its
# fill.
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set filled 1
    break
  }
}
if {!$filled} {
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
}
check_placement -verbose
global_connect

# CHECKS
check_antennas -report_file $reports/final_antennas.rpt
if {![design_is_routed]} {
  error "final: unrouted nets remain"
}

# NET NAMES
# A net that shares an instance's name breaks Verilog readers, and the
# clock tree stage names its delay and branch nets after their drivers.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# DATABASE
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

set extract_name final
source flow/extract.tcl
write_sdc -no_timestamp $stage_dir/final.sdc

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/final_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area

# GDS
# Cells stay instances of the kit's GDS. The SRAM has no layout in the kit
# and streams as an empty black box.
set lef_files [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
set layer_tech $stage_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $layer_tech \
  --lef-files {*}$lef_files --reference-dir $stage_dir
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) $macro_master
exec klayout -zz -rd design_name=eie_engine -rd in_def=$stage_dir/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/final.gds -rd tech_file=$layer_tech \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
