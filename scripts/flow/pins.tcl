# vrf_simd pin placement

source scripts/flow/common.tcl

read_db $build_dir/3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Side pins go on M4 and north and south pins on M5, both at a 0.048 um pitch. The west and
# east edges carry about 2,100 positions in 230 um (2.3 tracks each), the north edge 2,052
# pins in 270 um (2.6 tracks each). M6 is left to the supply straps and pins.
set side_layer M4
set top_layer M5
set track_pitch 0.048
set track_offset 0.012
set pin_depth 0.2
set pin_width 0.024
set corner_keepout 3.0

# Spread count positions evenly over [start, end], snapped to the tracks.
proc track_positions {count start end} {
    global track_pitch track_offset
    set step [expr {($end - $start) / max($count - 1, 1)}]
    set positions {}
    for {set k 0} {$k < $count} {incr k} {
        set raw [expr {$start + $k * $step}]
        lappend positions [expr {$track_offset + round(($raw - $track_offset) / $track_pitch) * $track_pitch}]
    }
    return $positions
}

# Place one pin on the die edge, centred on the given track.
proc place_edge_pin {name side position} {
    global side_layer top_layer pin_depth pin_width die_width die_height placed_pins
    if {$name eq ""} {
        return
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "port $name does not exist"
    }
    set inset [expr {$pin_depth / 2}]
    switch $side {
        west  { set layer $side_layer; set location [list $inset $position]; set size [list $pin_depth $pin_width] }
        east  { set layer $side_layer; set location [list [expr {$die_width - $inset}] $position]; set size [list $pin_depth $pin_width] }
        north { set layer $top_layer; set location [list $position [expr {$die_height - $inset}]]; set size [list $pin_width $pin_depth] }
        south { set layer $top_layer; set location [list $position $inset]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    dict set placed_pins $name $side
}
set placed_pins {}

# Side slots, north to south, each a {west east} pair at one y. A relay output stands at the
# y of the partner's pin of the same packed index, since the partner is this block placed
# just east or west. Each relay input takes the slot next to its output.
set slots {}
foreach field [packed_pins $issue_fields] relay_out [bus_pins rly_iss_out 188] relay_in [bus_pins rly_iss_in 188] {
    lappend slots [list $field $relay_out] [list $relay_in ""]
}
foreach field [packed_pins $report_fields] relay_in [bus_pins rly_rep_in 42] relay_out [bus_pins rly_rep_out 42] {
    lappend slots [list $field $relay_in] [list $relay_out ""]
}
lappend slots {rly_ret_ready_in ret_ready} {"" rly_ret_ready_out}
lappend slots {rly_st_ready_out st_ready} {"" rly_st_ready_in}
foreach field [packed_pins $return_fields] relay_out [bus_pins rly_ret_out 540] {
    lappend slots [list $relay_out $field]
}
foreach field [packed_pins $store_fields] relay_in [bus_pins rly_st_in 540] relay_out [bus_pins rly_st_out 540] {
    lappend slots [list $relay_in $field] [list "" $relay_out]
}

# place the west and east edges
set positions [track_positions [llength $slots] [expr {$die_height - $corner_keepout}] $corner_keepout]
foreach slot $slots y $positions {
    lassign $slot west east
    place_edge_pin $west west $y
    place_edge_pin $east east $y
}
puts "side slots [llength $slots], pitch [format %.3f [expr {($die_height - 2 * $corner_keepout) / [llength $slots]}]] um"

# North edge: lanes 0 to 7 on the west half, 8 to 15 on the east half, each bit of the three
# operands beside the result bit of the same lane, so the forwarding mux sees one cluster.
set north {}
for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane == 8} {
        lappend north opd_valid {opd_quarter[1]} {opd_quarter[0]} res_valid
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {32 * $lane + $bit}]
        lappend north "opd_src0\[$index\]" "opd_src1\[$index\]" "opd_src2\[$index\]" "res_data\[$index\]"
    }
}
set positions [track_positions [llength $north] $corner_keepout [expr {$die_width - $corner_keepout}]]
foreach name $north x $positions {
    place_edge_pin $name north $x
}
puts "north pins [llength $north], pitch [format %.3f [expr {($die_width - 2 * $corner_keepout) / [llength $north]}]] um"

# South edge: clk at the centre, scan inputs and controls west of it, reset, id and scan
# outputs east of it, 0.48 um apart.
set south_west [concat [bus_pins scan_in 40] test_mode scan_en]
set south_east [concat rst_n [bus_pins simd_id 2] [lreverse [bus_pins scan_out 40]]]
set spacing 0.48
set centre [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_edge_pin clk south $centre
set k [llength $south_west]
foreach name $south_west {
    place_edge_pin $name south [expr {$centre - $k * $spacing}]
    incr k -1
}
set k 1
foreach name $south_east {
    place_edge_pin $name south [expr {$centre + $k * $spacing}]
    incr k
}

# check that every signal port has a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed_pins [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 20]"
}
puts "placed [dict size $placed_pins] pins"

write_db $build_dir/4_pins.odb
stage_done pins
