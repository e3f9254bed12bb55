# vrf_simd flow settings

set design vrf_simd
set build_dir build/vrf_simd
if {[info exists ::env(SIMD_BUILD)]} {
    set build_dir $::env(SIMD_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc constraints/vrf_simd.func.sdc
set_thread_count 8

# routing and supply layers
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# floorplan targets
# The core is sized for the routed partition. The 100 ps slew limit buffers every long net,
# above all the staging outputs that reach the north band, and this grew the synthesized and
# scan cell area by 57% in placement, so the floorplan allows 55% for placement repair. The
# clock tree with its balancing and hold buffers then added 13% to the placed cells (run 18),
# which left the channels between the macro columns short of vertical tracks at 58%, so a
# further 15% is allowed for the tree and the repairs after it.
set target_utilization 0.56
set utilization_margin 0.02
set repair_allowance 0.55
set tree_allowance 0.15
set scan_chains 40
set max_chain_length 500

# Align macros to rows and to the M4 tracks of their pins (0.27 and 0.048 um give 2.16 um),
# and to sites and M5 tracks across (0.054 and 0.048 um give 0.432 um).
set x_grid 0.432
set y_grid 2.16
set south_band 10.8
set north_band 21.6

# Horizontal routing channels between the macro rows. Without them every wire from a channel to
# its edge, and every relay, crossed an outer macro column on M6 alone.
set bank_gap 10.8

# Macro halos, wider on the x sides for the SRAM pins that leave on M4, one on each track.
set halo_x 3.0
set halo_y 1.08

# Relay groups, most significant field first.
set issue_fields {
    {iss_valid 1} {iss_store 1} {iss_nsrc 2} {iss_src0 7} {iss_src1 7} {iss_src2 7}
    {iss_scalar 3} {iss_wr 1} {iss_dst 7} {iss_mask 64} {iss_tag 8} {iss_link 1}
    {iss_sdata 32} {dbg_req 1} {dbg_write 1} {dbg_reg 7} {dbg_lane 6} {dbg_wdata 32}
}
set report_fields {
    {iss_active 1} {iss_window 1} {iss_slot_wait 1} {iss_dbg_wait 1} {iss_ret_done 1}
    {iss_st_done 1} {iss_drop 1} {iss_res_err 1} {dbg_ack 1} {dbg_err 1} {dbg_rdata 32}
}
set return_fields {
    {ret_valid 1} {ret_simd 2} {ret_reg 7} {ret_quarter 2} {ret_mask 16} {ret_data 512}
}
set store_fields {
    {st_valid 1} {st_tag 8} {st_quarter 2} {st_link 1} {st_mask 16} {st_data 512}
}

# Expand packed fields, most significant first, into port names.
proc packed_pins {fields} {
    set block [ord::get_db_block]
    set names {}
    foreach field $fields {
        lassign $field name width
        if {$width == 1 && [$block findBTerm $name] ne "NULL"} {
            lappend names $name
            continue
        }
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

proc bus_pins {name width} {
    return [packed_pins [list [list $name $width]]]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeram7_64x256.lef
set macro_lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set tap_master TAPCELL_ASAP7_75t_L

proc corner_libraries {corner_tag} {
    global platform_dir
    set files {}
    foreach vt {L SL} {
        lappend files \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    }
    return $files
}

# Read the slow and fast corners into one session. The SRAM has only a typical view, which
# stands in at both corners.
proc read_corners {} {
    global platform_dir macro_lib
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach file [corner_libraries $tag] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Read an SDC and stop on any name in it that matches nothing.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set unmatched [regexp -all -line {^.*(STA-0366|STA-0367|STA-0368|STA-0369|STA-0370|STA-0371|STA-0138|not found).*$} $log]
    if {$unmatched} {
        error "$sdc: $unmatched constraint(s) match nothing"
    }
}

# Stop on unconstrained endpoints, unclocked registers and other setup faults.
proc check_constraints {} {
    global build_dir
    file mkdir $build_dir/reports
    set report $build_dir/reports/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -loops -generated_clocks > $report
    set file [open $report]
    set log [read $file]
    close $file
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "check_setup found faults in the constraints, see $report"
    }
    puts "check_setup: clean"
}

# Set the wire parasitics of the platform and the clock layer.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Reserve routing tracks by layer
# The low layers keep more in hand for cell and SRAM pin access. M5 and M6 carry only the ALU
# pins and the supply straps besides wires.
proc set_layer_adjustments {} {
    foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc area_um2 {master} {
    set unit [[ord::get_db] getDbuPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# Routing layers and reserves of every global route, the incremental ones included
# M5 carries no cell pins in the core, and its straps already count as blockages. At 0.15 it
# held 3,316 of the 6,402 overflow of run 19, in the channels and over the middle macro columns,
# so it gets most of its reserve back.
proc set_global_route_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
    set_layer_adjustments
    set_global_routing_layer_adjustment M5 0.05
}

# Cluster a clock gate's sinks, each {iterm x y}, around centres
# The tree stage clones a gate for each cluster, and the scan stitch groups flops by the same
# clusters, so both take them from here.
proc sink_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc cluster_sinks {sinks clusters rounds} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set centres {}
    for {set k 0} {$k < $clusters} {incr k} {
        set first [expr {$k * [llength $sorted] / $clusters}]
        set last [expr {($k + 1) * [llength $sorted] / $clusters - 1}]
        lappend centres [sink_centre [lrange $sorted $first $last]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lrepeat $clusters {}]
        foreach sink $sinks {
            lassign $sink - x y
            set best 0
            set best_distance 1e18
            for {set k 0} {$k < $clusters} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $k
                }
            }
            lset members $best end+1 $sink
        }
        set centres [lmap group $members centre $centres {
            if {[llength $group] > 0} {
                set centre [sink_centre $group]
            }
            set centre
        }]
    }
    return [list $members $centres]
}

proc stage_done {stage} {
    puts "\[$stage\] done in [expr {[clock seconds] - $::stage_start}] s"
}
set stage_start [clock seconds]
