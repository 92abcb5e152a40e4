source flow/settings.tcl

# Placed timing is reported in the sign-off mode func, at SS with the SDC's
# derates and uncertainty.
set ::SIGNOFF_MODE func
open_stage $build_dir/place.odb
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -path_group clk -group_path_count 5 -digits 1 > $reports/place_clk.rpt
report_checks -path_delay max -path_group hclk -group_path_count 5 -digits 1 > $reports/place_hclk.rpt
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_endpoints.rpt
report_tns > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt

# FIGURES
set figures [open $reports/place_figures.rpt w]
foreach group {clk hclk {path delay}} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    puts $figures [format "setup_slack_ns %-12s %.3f" [string map {{ } _} $group] [expr {$slack / 1000.0}]]
  }
}
puts $figures [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $figures [format "hold_slack_ideal_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures [format "slew_violations %d" [sta::max_slew_violation_count]]

set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set fixed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / [[$block getCoreArea] area]}]]
close $figures

# CONGESTION
# Global routing here only measures congestion. Its result is not kept.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
