# vrf_simd global routing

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

set_global_route_layers

set reports $build_dir/reports
file mkdir $reports
mark_leaf_nets SIGNAL
# Drop the clock nets' non-default rule
# With overflow left after its passes, the router takes the rule off a few clock nets and starts
# all its passes again, and runs 17 and 18 spent three quarters of an hour on each such round
# without gain.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "global_route: non-default rule taken off $ndr_nets clock nets"

# Route with overflow passes, on four threads
# The passes move wires off the channels between the macro columns onto M5 over the macros; run
# 16 ran none and left 94,462 overflow, mostly vertical in the channels. In run 17 the overflow
# stalled after about ten passes, at about three minutes each on one core. The route repeats
# exactly only at one thread count, so it is pinned.
set_thread_count 4
global_route -congestion_iterations 10 -congestion_report_iter_step 2 -allow_congestion -verbose \
    -congestion_report_file $reports/10_congestion.rpt
mark_leaf_nets CLOCK

# Report timing on the global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"
write_db $build_dir/10_global_route.odb

stage_done global_route
