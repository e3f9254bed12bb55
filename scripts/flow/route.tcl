# vrf_simd detailed routing

source scripts/flow/common.tcl

read_db $build_dir/10_global_route.odb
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
# writes its markers after each pass.
set_thread_count 14
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 2 \
    -save_guide_updates -verbose 1
check_antennas -report_file $reports/10_antenna.rpt

write_db $build_dir/10_route.odb
stage_done route
