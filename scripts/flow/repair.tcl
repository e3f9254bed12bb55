# vrf_simd repair after detailed routing

source scripts/flow/common.tcl

read_db $build_dir/10_route.odb
read_corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Extract the routed wires
# extract_parasitics leaves the timing unannotated in this release, so the SPEF is read back
# for each corner. The nets that the resizer changes are then estimated from the global route.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_route.spef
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
report_repair routed

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Free the rows
# The router's incremental updates run its default of 50 overflow passes on every change, and
# over the overflow that the global route of the partition still has, each update then takes
# most of an hour. Three passes are given instead.
remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 3

# Repair slew, then hold in each mode, then setup
hold_scan 0
repair_design -slew_margin 10 -cap_margin 5
free_scan
report_repair "after slew repair"
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
foreach value {0 1} {
    hold_scan $value
    repair_timing -hold -hold_margin 10 -max_buffer_percent 5
    free_scan
}
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
report_repair "after hold repair"
# Swapped pins leave the global route off their nets (GRT-0703), so pin swaps are skipped.
hold_scan 0
repair_timing -setup -skip_last_gasp -skip_pin_swap -max_passes 4
free_scan
report_repair "after setup repair"

# Legalize only the new and resized cells
# Every other cell is locked, so that only the changed cells move.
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
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "repair: [llength $changed] new or resized cells"

# Remove the wires of the nets whose pins changed or moved
# A cell swapped to another threshold voltage keeps its pins, so its wires stay.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""]
            && $location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair: wires removed from [dict size $touched] nets"
global_route -end_incremental -allow_congestion -congestion_iterations 3 -verbose

write_db $build_dir/11_repair.odb
stage_done repair

