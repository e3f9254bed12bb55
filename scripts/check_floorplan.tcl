# vrf_simd floorplan and scan check

source scripts/flow/common.tcl

# Read the database named by CHECK_ODB, by default the placed one.
if {[info exists ::env(CHECK_ODB)]} {
    set odb_file $::env(CHECK_ODB)
} else {
    set odb_file $build_dir/7_place.odb
}
puts "checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc pass {message} {
    puts "pass: $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# CHECK_STAGE is "place" for a database after placement repair, the default, or the name of
# an earlier stage (floorplan, macros, pins, pdn, scan, global), whose sizing is then checked
# instead. The floorplan and macros stages have no pins to check yet.
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
} else {
    set stage place
}

# check the flow settings
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M6"} {
    fail "signal routing on $min_routing_layer to $max_routing_layer, not within M1 to M6"
} else {
    pass "signal routing on $min_routing_layer to $max_routing_layer"
}
if {$supply_pin_layer ne "M6"} {
    fail "supply pins on $supply_pin_layer, not M6"
}

# Check the utilization of cells, taps and macros over the core. The cells still to come are
# counted by the floorplan's allowances: before placement repair the scan swap, the repair and
# the tree, after it the tree alone. The margin of 2 points covers the spread of repair: each
# allowance came from one run, and a growth 10 points off it moves the utilization by 1.3
# points.
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set scan_growth 0.0
set macros {}
set cells {}
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    lappend cells $inst
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$scan_master getWidth]) * [$scan_master getHeight] - $area}]
    }
}
if {$stage ne "place"} {
    set cell_area [expr {($cell_area + $scan_growth) * (1 + $repair_allowance)}]
}
set cell_area [expr {$cell_area * (1 + $tree_allowance)}]
set utilization [expr {($macro_area + $tap_area + $cell_area) / ([$core dx] * double([$core dy]))}]
set label [expr {$stage eq "place" ? "utilization with the tree, as sized" : "utilization after repair and tree, as sized"}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "%s %.1f%%, target %.0f%% +- %.0f" $label [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
} else {
    pass [format "%s %.1f%%" $label [expr {100 * $utilization}]]
}

# check the macros: count, columns, orientations, pin sides, north band, overlaps
if {[llength $macros] != 16} {
    fail "[llength $macros] macros, expected 16"
}
set expected_orient {lo_west MY hi_west R0 lo_east MY hi_east R0}
set expected_pins {lo_west east hi_west west lo_east east hi_east west}
set column_edges [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_bank(\d)\W+u_sram_(lo|hi)_(west|east)\W} $name -> bank half side]} {
        fail "macro $name has no bank and lane half in its name"
        continue
    }
    set key ${half}_$side
    if {[$inst getOrient] ne [dict get $expected_orient $key]} {
        fail "$name is [$inst getOrient], expected [dict get $expected_orient $key]"
    }
    set pin_box [lindex [lindex [[$inst findITerm clk] getGeometries] 0] 1]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_side [expr {[$pin_box xMin] > $centre ? "east" : "west"}]
    if {$pin_side ne [dict get $expected_pins $key]} {
        fail "$name has its pins on the $pin_side edge, expected [dict get $expected_pins $key]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] < $north_band - 0.01} {
        fail "$name reaches into the north band"
    }
    if {([$box xMin] - [$core xMin]) % round($x_grid * $dbu) || [$box yMin] % round($y_grid * $dbu)} {
        fail "$name is off the placement and track grid"
    }
    dict lappend column_edges $key [$box xMin] [$box xMax]
}
set columns_found 1
foreach key {lo_west hi_west lo_east hi_east} {
    if {![dict exists $column_edges $key] || [llength [lsort -unique [dict get $column_edges $key]]] != 2} {
        fail "the $key macros do not form one column"
        set columns_found 0
    }
}
if {$columns_found} {
    set order [lsort -integer -index 1 [list \
        [list lo_west [lindex [dict get $column_edges lo_west] 0]] \
        [list hi_west [lindex [dict get $column_edges hi_west] 0]] \
        [list lo_east [lindex [dict get $column_edges lo_east] 0]] \
        [list hi_east [lindex [dict get $column_edges hi_east] 0]]]]
    if {[lmap column $order {lindex $column 0}] ne {lo_west hi_west lo_east hi_east}} {
        fail "macro columns run [lmap column $order {lindex $column 0}] from west to east"
    }
    set middle_gap [um [expr {[lindex [dict get $column_edges lo_east] 0] - [lindex [dict get $column_edges hi_west] 1]}]]
    if {$middle_gap > 2 * $halo_x} {
        fail [format "the middle columns stand %.2f um apart, not back to back" $middle_gap]
    } else {
        pass [format "four macro columns, the middle two %.3f um apart" $middle_gap]
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# check that no standard cell lies within a macro's halo
set halo_cells 0
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
        [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr halo_cells
            if {$halo_cells <= 5} {
                fail "[$inst getName] lies in a macro halo"
            }
            break
        }
    }
}
if {$halo_cells == 0} {
    pass "no cell in the macro halos ($halo_x um across, $halo_y um along)"
} elseif {$halo_cells > 5} {
    fail "$halo_cells cells in macro halos in all"
}

# check the pins: side by prefix, lanes by half, relay alignment, layers
proc pin_place {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return {}
    }
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    return [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
}

set side_rules {
    {^(opd_|res_)} north
    {^(rly_iss_in|rly_rep_out|rly_ret_out|rly_st_in|rly_st_ready_out|rly_ret_ready_in)\M} west
    {^(rly_iss_out|rly_rep_in|rly_st_out|rly_st_ready_in|rly_ret_ready_out)\M} east
    {^(iss_|dbg_)} west
    {^(ret_|st_)} east
    {^(clk|rst_n|simd_id|scan_en|test_mode|scan_in|scan_out)\M} south
}
set wrong_side 0
set signal_pins 0
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [pin_place $name]
    set type [[$bterm getNet] getSigType]
    if {$type in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    if {$place eq ""} {
        incr unplaced
        continue
    }
    lassign $place side x y layer
    if {[scan [string range $layer 1 end] %d] > 6} {
        fail "port $name is on $layer, above M6"
    }
    set expected ""
    foreach {pattern rule_side} $side_rules {
        if {[regexp $pattern $name]} {
            set expected $rule_side
            break
        }
    }
    if {$expected eq ""} {
        fail "port $name has no side rule"
    } elseif {$side ne $expected} {
        incr wrong_side
        if {$wrong_side <= 10} {
            fail "port $name is on the $side edge, expected $expected"
        }
    }
    if {[regexp {^(opd_src\d|res_data)\[(\d+)\]$} $name -> bus bit]} {
        set lane [expr {$bit / 32}]
        set west_half [expr {$x < ([$die xMin] + [$die xMax]) / 2}]
        if {($lane < 8) != $west_half} {
            fail "port $name of lane $lane is on the wrong half of the north edge"
        }
    }
}
set pins_placed [expr {$unplaced < $signal_pins}]
if {$stage in {floorplan macros} && !$pins_placed} {
    puts "not checked: pins, which the $stage stage does not place yet"
} elseif {$unplaced > 0} {
    fail "$unplaced of $signal_pins signal ports have no pin"
} elseif {$wrong_side == 0} {
    pass "$signal_pins signal pins on their edges"
}
set clock_place [pin_place clk]
if {$pins_placed && ($clock_place eq "" ||
    abs([lindex $clock_place 1] - ([$die xMin] + [$die xMax]) / 2) > 1 * $dbu)} {
    fail "clk is not at the centre of the south edge"
}

# Relay outputs stand at the y of the partner's pin of the same packed index.
proc check_alignment {west_names east_names label} {
    set misses 0
    foreach west $west_names east $east_names {
        if {[lindex [pin_place $west] 2] != [lindex [pin_place $east] 2]} {
            incr misses
            if {$misses <= 3} {
                fail "$label: $west and $east stand at different y"
            }
        }
    }
    if {$misses == 0} {
        pass "$label aligned, [llength $west_names] pairs"
    }
}
if {$pins_placed} {
    check_alignment [packed_pins $issue_fields] [bus_pins rly_iss_out 188] "issue relay"
    check_alignment [packed_pins $report_fields] [bus_pins rly_rep_in 42] "report relay"
    check_alignment [bus_pins rly_ret_out 540] [packed_pins $return_fields] "return relay"
    check_alignment [bus_pins rly_st_in 540] [packed_pins $store_fields] "store relay"
    check_alignment rly_ret_ready_in ret_ready "return ready relay"
    check_alignment rly_st_ready_out st_ready "store ready relay"
}

# check that no supply shape lies above M6
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [regexp {^M(\d)$} [$layer getName] -> level] && $level > 6} {
                fail "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

# check the scan flops: chains of at most max_chain_length
set plain_flops 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
set flops [expr {$plain_flops + [llength $scan_flops]}]
# Find the flop or port that drives a net, through buffers.
proc scan_source {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set stitched 0
foreach inst $scan_flops {
    if {[scan_source [[$inst findITerm SI] getNet]] ne $inst} {
        incr stitched
    }
}
if {$stitched == 0} {
    set longest [expr {int(ceil(double($flops) / $scan_chains))}]
    set chain_note "$flops flops in $scan_chains planned chains, at most $longest each (not stitched yet)"
} else {
    # Walk each chain back from its scan_out port through SI to QN.
    set longest 0
    foreach out_name [bus_pins scan_out $scan_chains] {
        set source [scan_source [[$block findBTerm $out_name] getNet]]
        set length 0
        while {$source ne "" && [string match _* $source] && $length <= $flops} {
            incr length
            set source [scan_source [[$source findITerm SI] getNet]]
        }
        set longest [expr {max($longest, $length)}]
    }
    set chain_note "$stitched stitched scan flops, longest chain $longest"
}
if {$plain_flops > 0 && [llength $scan_flops] > 0} {
    fail "$plain_flops flops have no scan twin"
}
if {$longest > $max_chain_length} {
    fail "$chain_note, over $max_chain_length"
} else {
    pass $chain_note
}

if {$failures} {
    puts "check_floorplan: $failures failure(s)"
    exit 1
}
puts "check_floorplan: all checks passed"
