# vrf_simd placement

source scripts/flow/common.tcl

read_db $build_dir/6_scan.odb
read_corners

# Time placement with the scan controls held, as in mode func
# Left free, scan_en reaches every flop's scan enable through one tree, and at the functional
# period those shift paths drew the timing-driven placement (run 13).
set ::flow_scan_free 0
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
check_constraints

# drop the synthesis buffers, which repair sizes for the placement
remove_buffers

# Block the gaps between bank rows over the two middle macro columns
# Run 19 placed about 5,000 cells there, three quarters of them repeaters, and their nets took
# 85% of the vertical wiring over the middle columns in bank row 2, where only M5 is free. The
# taps in those rows go too, since no cell is left for them to serve.
set block [ord::get_db_block]
set middle_macros {}
foreach inst [$block getInsts] {
    if {[regexp {u_bank(\d)\W+u_sram_(hi_west|lo_east)\W} [$inst getName] -> bank]} {
        dict lappend middle_macros $bank [$inst getBBox]
    }
}
set gap_boxes {}
foreach upper {0 1 2} {
    set x0 [lindex [lsort -integer [lmap box [dict get $middle_macros $upper] {$box xMin}]] 0]
    set x1 [lindex [lsort -integer [lmap box [dict get $middle_macros $upper] {$box xMax}]] end]
    set y0 [[lindex [dict get $middle_macros [expr {$upper + 1}]] 0] yMax]
    set y1 [[lindex [dict get $middle_macros $upper] 0] yMin]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    lappend gap_boxes [list $x0 $y0 $x1 $y1]
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach gap $gap_boxes {
        lassign $gap x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts "middle gaps blocked: [llength $gap_boxes], taps removed $removed_taps"

# Cut the rows in the gaps
# Sign-off holds every row to a tap within 30 um, and a tap inside the blockage fails the
# legality check, so the rows under the gaps go with their taps.
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $gap_boxes {
        lassign $gap x0 y0 x1 y1
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $width
        }
        set east_x [expr {$row_x0 + (($x1 - $row_x0 + $width - 1) / $width) * $width}]
        set east_sites [expr {($row_x1 - $east_x) / $width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $width
        }
        incr cut_rows
        break
    }
}
puts "rows cut in the gaps: $cut_rows"

# Place for timing and routability
# Global routing of a timing-driven placement alone overflowed in the channels between the
# macro columns, so the placer also spreads cells where its routing estimate is congested.
# The standard cells fill about 35% of the area that the macros leave free. At a target
# density of 0.60 the placer packed them into the north two thirds of both channels and left
# the south third nearly empty (run 22), where the router's end-of-line and spacing markers
# on M2 to M4 gathered. A target near the real utilization spreads them over the channels.
set place_density 0.45
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Buffer every port at its pin, so that the nets behind the ports are repaired like the
# others, and repair slew, capacitance and fanout.
# Buffering and repair leave a net under case analysis as it is, so the scan controls are
# freed for them.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area

# Legalize
# Repeaters that repair puts over the middle of the middle columns lie up to 37 um from the
# nearest free row, beyond the legalizer's default reach of 27 um.
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose

# Repair setup only, while the clock is ideal, and keep the buffers that slew repair placed.
# Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -skip_buffer_removal -skip_last_gasp -max_passes 3
    detailed_placement -max_displacement {60 30}
    check_placement -verbose
}
report_design_area

write_db $build_dir/7_place.odb
stage_done place
