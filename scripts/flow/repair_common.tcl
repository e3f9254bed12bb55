# vrf_simd repair procedures, shared by the repair on the global route and after detailed routing

# Open a database for repair, timed in both corners with the flow's constraints
proc open_for_repair {path} {
    global func_sdc
    read_db $path
    read_corners
    set ::flow_scan_free 1
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_parasitics
    set_propagated_clock [all_clocks]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# Hold the scan controls as each mode does
# Both modes hold scan_en and test_mode, so the scan enable tree is never timed. With them free,
# its 1.25 ns setup misses would block hold buffers everywhere on it.
proc hold_scan {value} {
    set_case_analysis $value [get_ports {scan_en test_mode}]
}

proc free_scan {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc report_repair {label} {
    hold_scan 0
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slews [sta::max_slew_violation_count]
    free_scan
    hold_scan 1
    set shift_hold [sta::worst_slack_cmd min]
    free_scan
    puts [format "repair: %s: setup %.1f ps, hold %.1f ps (func), %.1f ps (shift), %d slew violations" \
        $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$shift_hold * 1e12}] $slews]
}

# Note each cell's master and place
proc note_cells {block} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $before
}

# Repair hold in both modes with the hold buffers freed
proc repair_hold {} {
    set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use $hold_cells
    foreach value {0 1} {
        hold_scan $value
        repair_timing -hold -hold_margin 10 -max_buffer_percent 5
        free_scan
    }
    set_dont_use $hold_cells
}

# Repair slew, then hold in each mode, then setup, then hold again
# The caller has started the incremental global route, with few overflow passes: its default of
# 50 passes on every update took most of an hour each over the partition's overflow.
proc repair_all {} {
    hold_scan 0
    repair_design -slew_margin 10 -cap_margin 5
    free_scan
    report_repair "after slew repair"
    repair_hold
    report_repair "after hold repair"
    # Swapped pins leave the global route off their nets (GRT-0703), so pin swaps are skipped.
    # Buffer removal is skipped too: on the global route of run 22 it removed 365 repeaters of
    # long wires and took setup from -188.8 to -1,024.2 ps, since the global route of the
    # changed nets is brought up to date only after the move has been judged.
    hold_scan 0
    repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_buffer_removal -max_passes 4
    free_scan
    report_repair "after setup repair"

    # Repair hold once more
    # Setup repair swaps cells to faster flavours without looking at hold. On the global route of
    # run 22 its 1,464 swaps took hold from +10.0 to -28.4 ps.
    repair_hold
    report_repair "after the second hold repair"
}

# Legalize only the new and resized cells
# Every other cell is locked, so that only the changed cells move. Returns the changed cells.
proc legalize_changed {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    # The repeaters of long wires over the macros lie up to 37 um from a free row, as in
    # placement; with the legalizer's default reach 198 of them found no place on run 22
    # (DPL-0036).
    detailed_placement -max_displacement {60 30}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    puts "repair: [llength $changed] new or resized cells"
    return $changed
}
