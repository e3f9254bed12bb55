# vrf_simd detailed routing to the router's end

source scripts/flow/common.tcl

read_db $build_dir/10_route.odb
set reports $build_dir/reports
file mkdir $reports

# Check that the database is routed
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "route_end: $unrouted nets of 10_route have no wires"
}
puts "route_end: every net of 10_route has wires"

# Set the number of repair passes
set passes 64
if {[info exists ::env(ROUTE_END_PASSES)]} {
    set passes $::env(ROUTE_END_PASSES)
}
if {![string is integer -strict $passes] || $passes < 1 || $passes > 64} {
    error "route_end: ROUTE_END_PASSES must be a count of passes from 1 to 64, not '$passes'"
}
puts "route_end: up to $passes repair passes"

# Route on from the wires of the routing stage
# A second detailed_route would start its schedule again with three passes that rip up and
# reroute every region, so the router is stepped instead. The incremental pass (rip-up mode 3)
# keeps the wires, routes what is open and finds the markers, and each later pass (mode 0) reroutes
# only the regions around markers, with the worker grid shifted by one gcell a pass and the
# marker cost raised every seven passes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
detailed_route -single_step_dr -output_drc $reports/10_2_route_end_drc.rpt -drc_report_iter_step 1 \
    -save_guide_updates -verbose 1
drt::step_dr 7 0 8 8 32 8 0.95 3 false
set markers [detailed_route_num_drvs]
puts "route_end: incremental pass leaves $markers markers"

# Repair the markers until none is left or three passes gain less than 5% together
set history [list $markers]
for {set pass 1} {$pass <= $passes && $markers > 0} {incr pass} {
    set start [clock seconds]
    set scale [expr {min(1 + ($pass - 1) / 7, 4)}]
    drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 false
    set markers [detailed_route_num_drvs]
    lappend history $markers
    puts "route_end: pass $pass leaves $markers markers ([expr {[clock seconds] - $start}] s)"
    if {[llength $history] > 3 && $markers > 0.95 * [lindex $history end-3]} {
        puts "route_end: stopped, three passes took the markers only from [lindex $history end-3] to $markers"
        break
    }
}
drt::step_end
puts "route_end: markers after each pass: [join $history {, }]"
check_antennas -report_file $reports/10_2_antenna.rpt

write_db $build_dir/10_2_route_end.odb
stage_done route_end
