# vrf_simd detailed routing to the router's end

source scripts/flow/common.tcl
source scripts/flow/route_steps.tcl

read_db $build_dir/10_route.odb
set reports $build_dir/reports
file mkdir $reports
check_routed [ord::get_db_block] 10_route
set passes [route_end_passes]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6

# Route on the routing stage's 12 threads
set_thread_count 12
route_to_end $reports/10_2_route_end_drc.rpt $passes
check_antennas -report_file $reports/10_2_antenna.rpt

write_db $build_dir/10_2_route_end.odb
stage_done route_end
