# vrf_simd repair on the global route, ahead of detailed routing

source scripts/flow/common.tcl
source scripts/flow/repair_common.tcl

open_for_repair $build_dir/10_global_route.odb
set block [ord::get_db_block]

# Estimate the wires from the global route
# A repair after detailed routing costs another detailed route of the whole partition (about
# 50 minutes a pass), so slew, hold and setup are repaired here first, on the global route's
# estimates, and the repair after routing is left with what extraction shows.
estimate_parasitics -global_routing
report_repair "global route"

set before [note_cells $block]
set_global_route_layers
global_route -start_incremental -allow_congestion -congestion_iterations 3
repair_all
legalize_changed $block $before
global_route -end_incremental -allow_congestion -congestion_iterations 3 -verbose

estimate_parasitics -global_routing
report_repair "rerouted"
write_db $build_dir/10_1_global_repair.odb
stage_done global_repair
