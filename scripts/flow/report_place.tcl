# vrf_simd placement reports

source scripts/flow/common.tcl

read_db $build_dir/7_place.odb
read_corners
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
check_constraints

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# check legality
check_placement -verbose -report_file_name $reports/7_check_placement.rpt
puts "check_placement: clean"

# report setup at the slow corner and hold at the fast corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/7_setup_worst20.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -format full_clock > $reports/7_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/7_hold_worst20.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
set file [open $reports/7_electrical.rpt]
set electrical_violations [regexp -all {VIOLATED} [read $file]]
close $file

# count cells by kind and Vt
set counts [dict create]
set vt_counts [dict create L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [area_um2 $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macro
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
        continue
    }
    incr cells
    switch -regexp -- $name {
        {^SDF}            { dict incr counts scan_flop }
        {^DFF}            { dict incr counts flop }
        {^ICG}            { dict incr counts clock_gate }
        {^(BUF|HB)}       { dict incr counts buffer }
        {^INV}            { dict incr counts inverter }
        {^TIE}            { dict incr counts tie }
        default           { dict incr counts logic }
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> vt]} {
        dict incr vt_counts $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]

set metrics [open $reports/7_place_metrics.txt w]
foreach {key value} [list \
    wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] \
    hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns] \
    cells $cells cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] utilization_pct [format %.2f $utilization] \
    slvt_pct [format %.1f $slvt_share] electrical_violations $electrical_violations] {
    puts $metrics "$key $value"
    puts "$key $value"
}
dict for {kind count} $counts {
    puts $metrics "count_$kind $count"
    puts "count_$kind $count"
}
close $metrics

# write boxes for the layout picture
set boxes [open $reports/7_place_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $boxes

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
stage_done report_place
