# vrf_simd detailed routing after repair

source scripts/flow/common.tcl
source scripts/flow/route_steps.tcl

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

# Fill the rows before routing
# Decap cells added after routing can break spacing to the wires.
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route the changes and the remaining markers
# The router is stepped from the kept wires, so that only the nets whose wires were removed and
# the regions around markers are routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
route_to_end $reports/12_repair_route_drc.rpt [route_end_passes]
check_antennas -report_file $reports/12_antenna.rpt

write_db $build_dir/12_repair_route.odb
stage_done repair_route
