# vrf_simd detailed routing after repair

source scripts/flow/common.tcl

read_db $build_dir/11_repair.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Check that every net has either wires or a global route
set missing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        incr missing
    }
}
if {$missing > 0} {
    error "repair_route: $missing nets have neither wires nor a global route"
}
puts "repair_route: every net has wires or a global route"

# Route the changes and the remaining markers
# The router's first pass takes every region again, so the stage costs about as much as the
# routing stage itself.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
# Route on the flow's 8 threads
# The router's memory grows with the routed work to about 45 GB on this partition, whatever the
# thread count or the allocator's arenas (run 30), so no second router fits beside it. Eight
# threads leave cores for placement and global route runs.
detailed_route -output_drc $reports/12_repair_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 2 -save_guide_updates -verbose 1
check_antennas -report_file $reports/12_antenna.rpt

# Fill the rows again
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/12_repair_route.odb
stage_done repair_route
