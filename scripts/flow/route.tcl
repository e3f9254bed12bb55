# vrf_simd detailed routing

source scripts/flow/common.tcl

# The database to route: after the repair on the global route unless the flow names the global
# route itself.
set source 10_1_global_repair
if {[info exists ::env(ROUTE_FROM)]} {
    set source $::env(ROUTE_FROM)
}
if {$source ni {10_1_global_repair 10_global_route}} {
    error "route: unknown database to route, $source"
}
puts "route: routing $source"
read_db $build_dir/$source.odb
set reports $build_dir/reports
file mkdir $reports

# Fill the rows before detailed routing
# Decap cells added after routing can break spacing to the wires.
# Each Vt flavour needs its own fillers, since the rows take the implant of their cells.
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail for three passes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
# The first pass takes about 50 minutes on 14 threads (run 18) and leaves tens of thousands of
# markers. The router stops after three passes to bound the stage to about three hours, and
# writes its markers after each pass. The flow can name fewer passes (ROUTE_PASSES).
set passes 3
if {[info exists ::env(ROUTE_PASSES)]} {
    set passes $::env(ROUTE_PASSES)
}
if {![string is integer -strict $passes] || $passes < 1 || $passes > 64} {
    error "route: ROUTE_PASSES must be a count of passes from 1 to 64, not '$passes'"
}
puts "route: $passes detailed passes"
# Route on 12 threads
# The router's memory grows with the routed work to about 45 GB on this partition, whatever the
# thread count or the allocator's arenas (run 30), so nothing of size runs beside it, and 12 of
# the 15 cores go to it.
set_thread_count 12
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter [expr {$passes - 1}] -save_guide_updates -verbose 1
check_antennas -report_file $reports/10_antenna.rpt

write_db $build_dir/10_route.odb
stage_done route
