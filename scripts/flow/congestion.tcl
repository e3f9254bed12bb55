# vrf_simd routing estimate

source scripts/flow/common.tcl

read_db $build_dir/7_place.odb

# Route globally on the partition's layers and go on past overflow, which is the figure
# this stage is for. A quarter of each layer is left to the detailed router.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build_dir/reports/7_congestion_markers.rpt
stage_done congestion
