# vrf_top detailed routing to the router's end

source scripts/top/common.tcl
source scripts/flow/route_steps.tcl
read_db $top_build/5_route.odb
set reports $top_build/reports
file mkdir $reports
set stage_start [clock seconds]
check_routed [ord::get_db_block] 5_route
set passes [route_end_passes]

set_routing_layers -signal M2-M7 -clock M6-M7
route_to_end $reports/5_2_route_end_drc.rpt $passes
puts "route_end: detailed route after [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $reports/5_2_antenna.rpt

# Write the database and DEF
write_db $top_build/5_2_route_end.odb
write_def $top_build/5_2_route_end.def
puts "route_end: wrote $top_build/5_2_route_end.odb after [expr {[clock seconds] - $stage_start}] s"
