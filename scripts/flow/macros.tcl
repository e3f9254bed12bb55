# vrf_simd macro placement and taps

source scripts/flow/common.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# find the macros by master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 16} {
    error "expected 16 fakeram7_64x256 macros, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Column plan, west to east. The pins sit on the macro's left edge in R0, so MY turns them east.
# Channel A lies between the two west columns and channel B between the two east columns.
# The two middle columns stand back to back with no pins between them.
set column_of {lo_west 0 hi_west 1 lo_east 2 hi_east 3}
set orient_of {lo_west MY hi_west R0 lo_east MY hi_east R0}

# Share the width left by the macros: 7% for each outer strip (issue, debug, returns, stores
# and relays), 43% for each channel (banks). Wiring estimates of the first placements ran
# the channels at 1.2 to 1.7 times their tracks while the strips stayed light, and the global
# route of run 18 left no overflow in the strips.
set free_width [expr {$core_x1 - $core_x0 - 4 * $macro_width}]
set strip [expr {0.07 * $free_width}]
set channel [expr {0.43 * $free_width}]
set column_x [list [snap [expr {$core_x0 + $strip}] $x_grid]]
lappend column_x [snap [expr {[lindex $column_x 0] + $macro_width + $channel}] $x_grid]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $macro_width}] $x_grid]
lappend column_x [snap [expr {[lindex $column_x 2] + $macro_width + $channel}] $x_grid]

# Bank 0 is the top row, bank 3 the bottom one, under a free north band, with a routing
# channel between rows.
set pitch_y [snap_up [expr {$macro_height + $bank_gap}] $y_grid]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_bank(\d)\W+u_sram_(lo|hi)_(west|east)\W} $name -> bank half side]} {
        error "macro $name is not named u_bank<q>/u_sram_<lo|hi>_<west|east>"
    }
    set x [lindex $column_x [dict get $column_of ${half}_$side]]
    set y [snap_up [expr {$core_y0 + $south_band + (3 - $bank) * $pitch_y}] $y_grid]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orient_of ${half}_$side]
    $inst setPlacementStatus FIRM
}

# check the macros: inside the core, on the grids, no overlap, free north band
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($x_grid * $dbu) != 0 ||
        [$box yMin] % round($y_grid * $dbu) != 0} {
        error "macro $name at [$box xMin] [$box yMin] is off the site, row or track grid"
    }
    if {[$core yMax] - [$box yMax] < $north_band * $dbu} {
        error "macro $name reaches into the north band"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-40s %8.3f %8.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Cut rows under the macros with their halos, and place taps every 25 um and at every row
# end. Rows shorter than 6 um beside a macro are dropped, since they could hold little more
# than their two end taps.
tapcell -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y \
    -row_min_width 6.0

# count taps and short rows
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 10 * $dbu} {
        incr short_rows
    }
}
puts "taps $taps, rows [llength [$block getRows]], rows under 10 um $short_rows"

write_db $build_dir/3_macros.odb
stage_done macros
