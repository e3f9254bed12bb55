# vrf_simd routing

source scripts/flow/common.tcl

read_db $build_dir/9_cts.odb
read_corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]

# Sort the clock nets into upper and leaf levels
# A leaf net reaches only registers and SRAM clock pins. A net that drives any buffer or clock
# gate lies above the last buffer level and is held to M5 and M6, as the clock layer report
# counts it, even where it also reaches a few registers (157 such nets were routed with the
# signals in run 16).
set upper_nets {}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 1
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {!([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
            set leaf 0
            break
        }
    }
    if {$leaf} {
        lappend leaf_nets $net
    } else {
        lappend upper_nets $net
    }
}
puts "clock nets: [llength $upper_nets] upper, [llength $leaf_nets] leaf"

# Route the leaf nets with the signals while global routing runs
# Global routing gives every clock net the clock layer range, so the leaf nets are marked as
# signals for it and marked back before repair and detailed routing.
proc mark_leaf_nets {type} {
    foreach net $::leaf_nets {
        $net setSigType $type
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_layer_adjustments
set reports $build_dir/reports
file mkdir $reports
mark_leaf_nets SIGNAL
# Keep going with overflow left, so that its place shows in the congestion report and the
# detailed router, and the run records it. The overflow passes of the global router took over
# five minutes each on this partition without clearing it, so none is run.
global_route -congestion_iterations 0 -allow_congestion -verbose \
    -congestion_report_file $reports/10_congestion.rpt
mark_leaf_nets CLOCK

# Report timing on the global route
# Repair is left to a later stage while the global route overflows: the parasitics of detoured
# nets mean little, and repair_design did not finish its first pass in 20 minutes here.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/10_global_route.odb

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

# Route in detail for one pass
# The global route still overflows, so the router stops after its first pass and the violations
# it leaves are reported rather than searched out for hours. The first pass took 88 minutes on
# eight threads after 12 minutes of pin access (run 16), and a second pass ran slower still, so
# the router gets 14 threads.
set_thread_count 14
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter 0 -save_guide_updates -verbose 1
check_antennas -report_file $reports/10_antenna.rpt

write_db $build_dir/10_route.odb
stage_done route
