# Floorplan figures: SLVT share, utilization and channels

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "floorplan_figures: FAIL: $message"
}

# Print one figure with its limit and result
proc figure {name value unit limit passed} {
    global failures
    set result [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts [format "%s: %s%s (%s) %s" $name $value $unit $limit $result]
}

proc finish {} {
    global failures
    if {$failures} {
        puts "floorplan_figures: $failures failure(s)"
        exit 1
    }
    puts "floorplan_figures: all figures within their limits"
    exit 0
}

# Read the database
foreach name {CHECK_ODB CHECK_LEVEL} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
        finish
    }
}
set odb_file $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
if {$level ni {vrf_simd vrf_top}} {
    fail "CHECK_LEVEL is $level, expected vrf_simd or vrf_top"
    finish
}
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
    finish
}
puts "floorplan_figures: reading $odb_file as $level"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
    finish
}
if {[$block getName] ne $level} {
    fail "$odb_file holds block [$block getName], expected $level"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "core area is empty"
    finish
}

# Sort the instances
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set other_types [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$master isCore]} {
        dict incr other_types $type
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        continue
    }
    incr cell_count
    if {[string match *_SL $name]} {
        incr slvt_count
    }
}
dict for {type count} $other_types {
    fail "$count instances of type $type are neither standard cells nor blocks"
}
if {$cell_count == 0} {
    fail "no standard cells in $odb_file"
    finish
}
puts [format "floorplan_figures: %d standard cells without taps and fillers, %d of them SLVT" \
    $cell_count $slvt_count]
puts [format "floorplan_figures: core %.1f um2, cells and taps %.1f um2, macros %.1f um2" \
    $core_area $cell_area $macro_area]

# SLVT share of the standard cells
set share [expr {100.0 * $slvt_count / $cell_count}]
figure slvt_share [format %.1f $share] % "limit 35%" [expr {$share <= 35.0}]

# Utilization, cells with taps plus macros over the core
# The window of 52% to 60% applies to the placed partition. A database with unplaced cells
# gives the figure before repair, which is compared with the same window and fails unless it
# happens to fall in it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$unplaced} {
    puts "floorplan_figures: $unplaced standard cells are not placed, so the utilization is that before placement"
}
if {$level eq "vrf_simd"} {
    figure utilization [format %.1f $utilization] % \
        "requirement 56%, pass from 52% to 60% at placement" \
        [expr {$utilization >= 52.0 && $utilization <= 60.0 && $unplaced == 0}]
} else {
    puts [format "utilization: %.1f%% (top with the partitions as macros, the requirement of 56%% is the partition's) INFO" \
        $utilization]
    puts [format "floorplan_figures: cells and taps over the core outside the partitions and macros: %.1f%%" \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Channels between the partition instances of the top
if {$level eq "vrf_top"} {
    set boxes [dict create]
    foreach index {0 1 2 3} {
        set inst [$block findInst u_simd$index]
        if {$inst eq "NULL"} {
            fail "no instance u_simd$index"
            continue
        }
        if {![$inst isPlaced]} {
            fail "u_simd$index is not placed"
            continue
        }
        set box [$inst getBBox]
        dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts [format "floorplan_figures: u_simd%d at (%.3f, %.3f) to (%.3f, %.3f) um, %s" $index \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
    }
    foreach pair {{0 1} {2 3} {0 2} {1 3}} {
        lassign $pair first second
        if {![dict exists $boxes $first] || ![dict exists $boxes $second]} {
            fail "channel between u_simd$first and u_simd$second not measured"
            continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1) / double($dbu)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1) / double($dbu)}]
        if {$gap_x > 0 && $gap_y > 0} {
            fail "u_simd$first and u_simd$second are not neighbours in a row or column"
            continue
        }
        if {$gap_x >= $gap_y} {
            set gap $gap_x
            set axis vertical
        } else {
            set gap $gap_y
            set axis horizontal
        }
        figure channel_u_simd${first}_u_simd${second} [format %.3f $gap] " um" \
            "$axis channel, limit 8 um" [expr {$gap > 0 && $gap <= 8.0}]
    }
}

finish
