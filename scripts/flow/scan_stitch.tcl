# vrf_simd scan chain stitching

source scripts/flow/common.tcl

read_db $build_dir/7_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the chain ports
set missing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend missing $name
        }
    }
}
if {[llength $missing]} {
    error "scan_stitch: [llength $missing] scan ports missing: [lrange $missing 0 9]"
}

# Collect the scan flops
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan_stitch: [llength $plain] flops have no scan input and are left out: [lrange $plain 0 4]"
}
set flop_count [llength $flops]
if {$flop_count < 3 * $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}
puts "scan_stitch: $flop_count scan flops into $scan_chains chains"

# Locate a pin or a port
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Find the cell pin or the input port that drives a net
proc net_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

# Count the loads of a net, ports included
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Order points in bands of one height, each band alternating in x
proc band_order {entries north band} {
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {int([lindex $entry 1] / $band)}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$north} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        set flip [expr {!$flip}]
        lappend order {*}$row
    }
    return $order
}

# Measure an order as a Manhattan path
proc path_length {order} {
    set length 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

# Find the tree's west and east halves
# The tree stage puts clock gates and free registers west of the second macro column's east
# edge on the west branches of its root.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4} {
    error "scan_stitch: expected 4 macro columns, found [llength $columns]"
}
set centre_x [lindex $columns 1 1]

# Add a cluster's flops to a group
proc add_group {name branch clock centre sinks} {
    global groups group_branch group_centre group_of
    dict set group_branch $name $branch
    dict set group_centre $name $centre
    dict set groups $name {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lassign [pin_xy [$inst findITerm SI]] x y
            dict lappend groups $name [list $x $y $inst]
            dict set group_of $inst $clock
        }
    }
}

# Group gated flops by gate copy
set gate_cluster 32
set gate_rounds 10
set groups [dict create]
set group_branch [dict create]
set group_centre [dict create]
set group_of [dict create]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set clusters [expr {max(1, int(round(double([llength $sinks]) / $gate_cluster)))}]
    if {$clusters == 1} {
        set members [list $sinks]
        set centres [list [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]]]
    } else {
        lassign [cluster_sinks $sinks $clusters $gate_rounds] members centres
    }
    set index 0
    foreach group $members centre $centres {
        if {[llength $group] == 0} {
            continue
        }
        set side [expr {[lindex $centre 0] < $centre_x ? "west" : "east"}]
        set name "[$gate getName]/$index"
        add_group $name ${side}_gates $name $centre $group
        incr index
    }
}

# Group free flops by place
# The tree builder forms its own leaf clusters of free flops, so these groups only keep each
# stretch of a chain compact.
set free_sinks [dict create west {} east {}]
set other_clock {}
foreach inst $flops {
    if {[dict exists $group_of $inst]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne "clk"} {
        lappend other_clock [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set side [expr {[[$inst getBBox] xMin] < $centre_x ? "west" : "east"}]
    dict lappend free_sinks $side [list [$inst findITerm CLK] $x $y]
}
if {[llength $other_clock]} {
    error "scan_stitch: [llength $other_clock] flops are clocked neither by clk nor by a clock gate: [lrange $other_clock 0 4]"
}
dict for {side sinks} $free_sinks {
    if {[llength $sinks] == 0} {
        continue
    }
    set clusters [expr {max(1, int(round(double([llength $sinks]) / $gate_cluster)))}]
    lassign [cluster_sinks $sinks $clusters $gate_rounds] members centres
    set index 0
    foreach group $members centre $centres {
        if {[llength $group] > 0} {
            add_group free_$side/$index ${side}_free free_$side $centre $group
            incr index
        }
    }
}
dict for {name entries} $groups {
    if {[llength $entries] == 0} {
        set groups [dict remove $groups $name]
    }
}
if {[dict size $group_of] != $flop_count} {
    error "scan_stitch: [dict size $group_of] of $flop_count flops found in clock groups"
}
set branch_names {west_free west_gates east_gates east_free}
foreach branch $branch_names {
    set count 0
    dict for {name entries} $groups {
        if {[dict get $group_branch $name] eq $branch} {
            incr count
        }
    }
    puts "scan_stitch: branch $branch, $count flop groups"
}

# Order a group's flops in bands
proc group_order {entries from band_heights} {
    set best {}
    set best_cost -1
    foreach band $band_heights {
        foreach north {1 0} {
            set order [band_order $entries $north $band]
            foreach candidate [list $order [lreverse $order]] {
                set cost [path_length $candidate]
                if {$from ne ""} {
                    incr cost [path_length [list $from [lindex $candidate 0]]]
                }
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best $candidate
                    set best_cost $cost
                }
            }
        }
    }
    return [shorten_path $best $from]
}

# Shorten a path by reversals
proc shorten_path {order from} {
    set points [expr {$from eq "" ? $order : [concat [list $from] $order]}]
    set fixed [expr {$from eq "" ? 0 : 1}]
    set count [llength $points]
    set gained 1
    while {$gained} {
        set gained 0
        for {set i [expr {$fixed + 1}]} {$i < $count - 1} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] cx cy
                set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
                if {$j < $count - 1} {
                    lassign [lindex $points [expr {$j + 1}]] dx dy
                    incr gain [expr {abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
                }
                if {$gain > 0} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set gained 1
                }
            }
        }
    }
    return [lrange $points $fixed end]
}

# Order flops group by group
# With chains ordered by location (run 28), 6,069 of the 7,991 links between clock groups came
# within the hold repair's 10 ps margin after the tree, and no link within one leaf net did.
# The groups of each of the root's four branches are taken together, along a path through
# their centres, and the joined order is cut into the chains. A chain's ends lie wherever its
# stretch starts and stops, so its port wires are about three times as long (run 28).
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set band_heights [lmap height {0.27 1.0 2.0 4.0 8.0} {expr {int($height * $dbu)}}]
set centre_bands [lmap height {10.0 20.0 40.0 80.0} {expr {int($height * $dbu)}}]
set order {}
foreach branch $branch_names {
    set centres {}
    dict for {name entries} $groups {
        if {[dict get $group_branch $name] eq $branch} {
            lappend centres [list {*}[dict get $group_centre $name] $name]
        }
    }
    if {[llength $centres] == 0} {
        continue
    }
    set from [lindex $order end]
    set path [group_order $centres $from $centre_bands]
    foreach centre $path {
        lappend order {*}[group_order [dict get $groups [lindex $centre 2]] [lindex $order end] $band_heights]
    }
}
if {[llength $order] != $flop_count} {
    error "scan_stitch: [llength $order] flops ordered of $flop_count"
}
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    lappend chains [lmap entry [lrange $order $start [expr {$start + $length - 1}]] {lindex $entry 2}]
    incr start $length
}

# Keep the reset stages off the chain ends
# The first reset stage samples the rst_n port like the first stage of a synchroniser, and a
# chain must not end on such a stage. Both stages are kept off either end of their chains.
set reset_stages {}
foreach inst $flops {
    if {[regexp {^u_sequencer\.reset_(stage|n)\M} [$inst getName]]} {
        lappend reset_stages $inst
    }
}
if {[llength $reset_stages] != 2} {
    error "scan_stitch: expected the two reset stages of the sequencer, found [llength $reset_stages]"
}
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    while {[lindex $members end] in $reset_stages} {
        set index [llength $members]
        while {[lindex $members [incr index -1]] in $reset_stages} {}
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        incr moved
    }
    while {[lindex $members 0] in $reset_stages} {
        set index 0
        while {[lindex $members [incr index]] in $reset_stages} {}
        set members [concat [list [lindex $members $index]] [lreplace $members $index $index]]
        incr moved
    }
    lset chains $chain $members
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    foreach inst $reset_stages {
        set index [lsearch -exact $members $inst]
        if {$index >= 0} {
            puts "scan_stitch: reset stage [$inst getName] is flop [expr {$index + 1}] of [llength $members] in chain $chain"
        }
    }
}
puts "scan_stitch: $moved reset stages moved off chain ends"

# Count links between clock groups
# The free flops of each half count as one group, since the tree builder's leaves are not
# known here.
set crossings 0
set most_crossings 0
foreach members $chains {
    set count 0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        if {[dict get $group_of $a] ne [dict get $group_of $b]} {
            incr count
        }
    }
    incr crossings $count
    set most_crossings [expr {max($most_crossings, $count)}]
}
puts "scan_stitch: $crossings links between clock groups, at most $most_crossings in a chain"

# Stitch each chain from its scan_in port to its scan_out port
# A port buffer that placement put at a pin is kept, so the chain starts at the output of the
# scan_in buffer and ends at the input of the scan_out buffer. The tie cells and synthesis
# buffers that held scan_out low are removed once they drive nothing.
set removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # Find the net that starts the chain
    set head [$input getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $head
    }
    set sinks {}
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        set buffer_out [[[lindex $sinks 0] getInst] findITerm Y]
        set head [$buffer_out getNet]
        if {$head eq "NULL"} {
            set head [odb::dbNet_create $block "scan_in_$chain"]
            $buffer_out connect $head
        }
        if {[net_loads $head] > 0} {
            error "scan_stitch: scan_in\[$chain\] already drives [net_loads $head] loads"
        }
    } elseif {[llength $sinks] > 0} {
        error "scan_stitch: scan_in\[$chain\] already drives [llength $sinks] loads"
    }

    # Chain SI to the previous QN
    set previous $head
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Move scan_out from its tie cell to the last flop
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: scan_out\[$chain\] has no net"
    }
    lassign [net_source $net] kind source
    if {$kind ne "pin"} {
        error "scan_stitch: scan_out\[$chain\] has no driving cell"
    }
    set port_buffer ""
    if {[is_buffer [$source getInst]]} {
        set port_buffer [$source getInst]
    }
    set old_cells {}
    set trace $source
    while {1} {
        set inst [$trace getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            lappend old_cells $inst
            break
        }
        if {![is_buffer $inst]} {
            error "scan_stitch: scan_out\[$chain\] is driven by $master [$inst getName], not a tie cell"
        }
        lappend old_cells $inst
        lassign [net_source [[$inst findITerm A] getNet]] kind trace
        if {$kind ne "pin"} {
            error "scan_stitch: scan_out\[$chain\] buffer [$inst getName] has no tie cell behind it"
        }
    }
    if {$port_buffer ne ""} {
        set buffer_in [$port_buffer findITerm A]
        $buffer_in disconnect
        $buffer_in connect $previous
        set old_cells [lrange $old_cells 1 end]
    } else {
        $output disconnect
        $output connect $previous
    }

    # Remove the cells that now drive nothing
    foreach inst $old_cells {
        set pin [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "Y"}]
        set out_net [[$inst findITerm $pin] getNet]
        if {$out_net ne "NULL" && [net_loads $out_net] > 0} {
            break
        }
        odb::dbInst_destroy $inst
        incr removed
        if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
        }
    }
}
puts "scan_stitch: $removed dead tie and buffer cells removed"

# Walk each chain back from scan_out and measure its SI wires
# The walk sees only what is in the database, so it also catches a flop left out, a chain over
# the limit or an SI still on its own QN.
set visited [dict create]
set failures {}
set total_wire 0.0
set port_wire 0.0
set longest_link 0.0
set far_links 0
set longest_chain 0
set report [list "chain scan_in scan_out flops si_wire_um port_wire_um first last"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set input_name "scan_in\[$chain\]"
    lassign [net_source [$output getNet]] kind source
    set sink_xy [port_xy $output]
    set length 0
    set chain_wire 0.0
    set chain_port_wire 0.0
    set last ""
    set first ""
    while {1} {
        if {$kind eq "none"} {
            lappend failures "chain $chain: a net has no driver after $length flops"
            break
        }
        if {$kind eq "port"} {
            if {[$source getName] ne $input_name} {
                lappend failures "chain $chain: reaches [$source getName], not $input_name"
            }
            lassign [port_xy $source] x y
            set chain_port_wire [expr {$chain_port_wire + double(abs($x - [lindex $sink_xy 0]) + abs($y - [lindex $sink_xy 1])) / $dbu}]
            break
        }
        set inst [$source getInst]
        lassign [pin_xy $source] x y
        set distance [expr {double(abs($x - [lindex $sink_xy 0]) + abs($y - [lindex $sink_xy 1])) / $dbu}]
        if {[is_buffer $inst]} {
            set chain_port_wire [expr {$chain_port_wire + $distance}]
            set sink_xy [pin_xy [$inst findITerm A]]
            lassign [net_source [[$inst findITerm A] getNet]] kind source
            continue
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
            lappend failures "chain $chain: driven by [$inst getName] ([[$inst getMaster] getName])"
            break
        }
        if {$length == 0} {
            set last $inst
            set chain_port_wire [expr {$chain_port_wire + $distance}]
        } else {
            set chain_wire [expr {$chain_wire + $distance}]
            set longest_link [expr {max($longest_link, $distance)}]
            if {$distance > 20.0} {
                incr far_links
            }
        }
        if {[dict exists $visited $inst]} {
            lappend failures "chain $chain: [$inst getName] is already in chain [dict get $visited $inst]"
            break
        }
        dict set visited $inst $chain
        set first $inst
        incr length
        set scan_input [$inst findITerm SI]
        set si_net [$scan_input getNet]
        if {$si_net eq "NULL"} {
            lappend failures "chain $chain: SI of [$inst getName] is open"
            break
        }
        if {$si_net eq [[$inst findITerm QN] getNet]} {
            lappend failures "chain $chain: SI of [$inst getName] is tied to its own QN"
            break
        }
        set sink_xy [pin_xy $scan_input]
        lassign [net_source $si_net] kind source
    }
    if {$length > $max_chain_length} {
        lappend failures "chain $chain: $length flops, over $max_chain_length"
    }
    set longest_chain [expr {max($longest_chain, $length)}]
    set total_wire [expr {$total_wire + $chain_wire}]
    set port_wire [expr {$port_wire + $chain_port_wire}]
    set first_name [expr {$first eq "" ? "-" : [$first getName]}]
    set last_name [expr {$last eq "" ? "-" : [$last getName]}]
    if {$last ne "" && $last in $reset_stages} {
        lappend failures "chain $chain: ends on the reset stage $last_name"
    }
    lappend report [format "%d %s scan_out\[%d\] %d %.1f %.1f %s %s" $chain $input_name $chain \
        $length $chain_wire $chain_port_wire $first_name $last_name]
    puts [format "scan_stitch: chain %2d  %3d flops  SI wire %7.1f um  port wire %6.1f um" \
        $chain $length $chain_wire $chain_port_wire]
}

# Check that every flop is in a chain
foreach inst $flops {
    if {![dict exists $visited $inst]} {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL" && [$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
            lappend failures "[$inst getName] is left out, its SI tied to its own QN"
        } else {
            lappend failures "[$inst getName] is left out"
        }
    }
}

file mkdir $build_dir/reports
set file [open $build_dir/reports/8_scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
puts [format "scan_stitch: %d chains, %d of %d flops, longest chain %d (limit %d)" \
    $scan_chains [dict size $visited] $flop_count $longest_chain $max_chain_length]
puts [format "scan_stitch: SI wire %.1f um between flops, longest link %.1f um, %d links over 20 um" \
    $total_wire $longest_link $far_links]
puts [format "scan_stitch: %.1f um from the scan_in ports and to the scan_out ports" $port_wire]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "scan_stitch: FAIL $failure"
    }
    error "scan_stitch: [llength $failures] chain faults"
}

check_placement -verbose
puts "scan_stitch: check_placement clean"

write_db $build_dir/8_stitch.odb
stage_done stitch
