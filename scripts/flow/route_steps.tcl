# Detailed routing from routed wires, stepped

# Route on from the routed wires to the router's end
# A second detailed_route would start its schedule again with passes that rip up and reroute every
# region, so the router is stepped instead. The incremental pass (rip-up mode 3) keeps the wires,
# routes what is open and finds the markers. Each later pass (mode 0) reroutes only the regions
# around markers, with the worker grid shifted by one gcell a pass and the marker cost raised
# every seven passes. The passes end when no marker is left, after the given count, or when three
# passes gain less than 5% together.
proc route_to_end {drc_report passes} {
    detailed_route -single_step_dr -output_drc $drc_report -drc_report_iter_step 1 \
        -save_guide_updates -verbose 1
    drt::step_dr 7 0 8 8 32 8 0.95 3 false
    set markers [detailed_route_num_drvs]
    puts "route_end: incremental pass leaves $markers markers"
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
    puts "route_end: markers after the incremental pass and each later pass: [join $history {, }]"
}

# Read the pass count from ROUTE_END_PASSES, 64 by default
proc route_end_passes {} {
    set passes 64
    if {[info exists ::env(ROUTE_END_PASSES)]} {
        set passes $::env(ROUTE_END_PASSES)
    }
    if {![string is integer -strict $passes] || $passes < 1 || $passes > 64} {
        error "route_end: ROUTE_END_PASSES must be a count of passes from 1 to 64, not '$passes'"
    }
    puts "route_end: up to $passes repair passes"
    return $passes
}

# Stop when a net that needs wires has none
proc check_routed {block stage} {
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
        error "route_end: $unrouted nets of $stage have no wires"
    }
    puts "route_end: every net of $stage has wires"
}
