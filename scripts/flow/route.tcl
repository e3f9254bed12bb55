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
# A leaf net reaches a register, clock gate or SRAM clock pin. Every other clock net lies above
# the last buffer level and is held to M5 and M6.
set upper_nets {}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            set leaf 1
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
# detailed router, and the run records it.
global_route -congestion_iterations 2 -allow_congestion -verbose \
    -congestion_report_file $reports/10_congestion.rpt
mark_leaf_nets CLOCK

# repair on the global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -skip_last_gasp -max_passes 3
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
mark_leaf_nets SIGNAL
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_congestion_incremental.rpt
mark_leaf_nets CLOCK
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/10_global_route.odb

# Fill the rows before detailed routing
# Decap cells added after routing can break spacing to the wires.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Route in detail for a bounded number of passes
# The global route still overflows, so the router is stopped after its first repair passes and
# the violations it leaves are reported rather than searched out for hours.
detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 3 -save_guide_updates -verbose 1
check_antennas -report_file $reports/10_antenna.rpt

write_db $build_dir/10_route.odb
stage_done route
