source flow/settings.tcl
source flow/corners.tcl
open_corners $stage_dir/groute.odb
set reports $stage_dir/reports
file mkdir $reports
set_thread_count 8

# Same layers as the global route, which leaves M7 out.
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
# The iteration cap stops a run that does not converge, and its violations
# are reported.
detailed_route -droute_end_iter 30 -verbose 1 \
  -output_drc $reports/route_drc.rpt \
  -output_maze $stage_dir/logs/route_maze.log

check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}
report_design_area
write_db $stage_dir/route.odb
