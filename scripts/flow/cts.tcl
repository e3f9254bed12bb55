# vrf_simd clock tree

source scripts/flow/common.tcl

read_db $build_dir/8_stitch.odb
read_corners

# The scan controls stay free, so that hold repair covers the shift paths as well.
set ::flow_scan_free 1
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Estimate clock wires on M5, where the upper levels of the tree are routed. The platform's
# clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# Take the SRAM clock pins off the clock net
# The tree builder would give the 16 macros a tree of their own, balanced apart from the flops.
# They are joined to the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "[$inst getName]/clk is not on net clk"
    }
    $pin disconnect
    lappend macro_pins $pin
}
puts "SRAM clock pins taken off the tree: [llength $macro_pins]"

# Split each clock gate by the places of its registers
# A gate's 256 registers spread over half the die, so its tree was four levels deep behind the
# gate, and the slowest gated branches set the balancing target of every register (a mean
# arrival of 526 ps after the tree stage of run 22). Each gate is cloned once for every cluster
# of about 32 registers and placed among them, so the gates sit at the leaves of the main tree
# and each drives a small local tree.
set gate_cluster 32
set gate_rounds 10
set clone_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set clusters [expr {max(1, int(round(double([llength $sinks]) / $gate_cluster)))}]
    if {$clusters == 1} {
        continue
    }

    # Cluster the registers around centres
    lassign [cluster_sinks $sinks $clusters $gate_rounds] members centres

    # Keep the gate for the first cluster and clone it for the others
    set index 0
    foreach group $members centre $centres {
        if {[llength $group] == 0} {
            continue
        }
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isOutputSignal]} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $clone setLocation {*}$centre
        $clone setPlacementStatus PLACED
        incr index
    }
}
puts "cts: $clone_count clock gate clones"

# Place a clock buffer that drives a new net of the given name
# The buffer takes another name, since a netlist reader refuses a cell named like a wire, and a
# SPEF reader takes the net's nodes for the cell's pins.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc bbox_um {object} {
    set box [$object getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Find the root and the channel hubs
# The root stands in the row gap below the middle of the die, beside the two middle macro
# columns, since the gaps over those columns are blocked for cells. Each hub stands at the same
# height in the channel between a side's two macro columns.
set macro_x {}
set gap_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [bbox_um $inst] x0 y0 x1 y1
        lappend macro_x [list $x0 $x1]
        lappend gap_y $y0
    }
}
set columns [lsort -unique -real -index 0 $macro_x]
if {[llength $columns] != 4} {
    error "cts: expected 4 macro columns, found [llength $columns]"
}
set rows [lsort -unique -real $gap_y]
set middle_row [lindex $rows [expr {[llength $rows] / 2}]]
set root_y [expr {$middle_row - $bank_gap / 2.0}]
set root_x [expr {[lindex $columns 2 1] + 2.0}]
set centre_x [lindex $columns 1 1]
set hub_x(west) [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2.0}]
set hub_x(east) [expr {([lindex $columns 2 1] + [lindex $columns 3 0]) / 2.0}]
lassign [bbox_um [lindex [[$block findBTerm clk] getBPins] 0]] port_x0 port_y0 port_x1 port_y1
set port_x [expr {($port_x0 + $port_x1) / 2.0}]
set port_y [expr {$port_y1 + 2.0}]
puts [format "cts: root at %.1f %.1f, hubs at x %.1f and %.1f" $root_x $root_y $hub_x(west) $hub_x(east)]

# Sort the clock pins into groups
# Clock gates and free registers go to the hub of their half of the die.
array unset group_pins
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [bbox_um $inst] x
    set side [expr {$x < $centre_x ? "west" : "east"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set group ${side}_gates
    } else {
        set group ${side}_free
    }
    lappend group_pins($group) $iterm
    $iterm disconnect
}
foreach group [lsort [array names group_pins]] {
    puts "cts: group $group, [llength $group_pins($group)] clock pins"
}

# Run the trunk from the clk pin to the root
# The trunk takes the strongest SLVT buffer, one in each row gap that it crosses. The tree
# builder's own root stood at the sinks' centre and reached the pin through three wire repair
# buffers, 140 ps after the pin (run 22).
set trunk_buffer BUFx24_ASAP7_75t_SL
set group_buffer BUFx16f_ASAP7_75t_SL
set trunk [clock_buffer clk_port $trunk_buffer $port_x $port_y $clock_net]
foreach row $rows {
    if {$row >= $middle_row || $row - $bank_gap < $port_y + 10.0} {
        continue
    }
    set trunk [clock_buffer clk_trunk_[incr trunk_count] $trunk_buffer $root_x [expr {$row - $bank_gap / 2.0}] $trunk]
}
set root_net [clock_buffer clk_root $trunk_buffer $root_x $root_y $trunk]

# Branch from the root to the group roots at the hubs
set tree_nets {}
foreach side {west east} {
    foreach kind {gates free} {
        set group ${side}_$kind
        if {![info exists group_pins($group)]} {
            continue
        }
        set net [clock_buffer clk_$group $group_buffer $hub_x($side) $root_y $root_net]
        foreach iterm $group_pins($group) {
            $iterm connect $net
        }
        lappend tree_nets clk_$group
    }
}

# List the nets behind the clock gates
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: trees for [llength $tree_nets] nets"

# Build the group trees from SLVT buffers
# They take about 45 ps off the mean insertion of the LVT tree of run 16 (456 ps).
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Keep leaf clusters small. Clusters of 24 within 40 um left leaf nets of up to 90 um, whose
# delay split neighbouring scan flops by over 100 ps.
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $group_buffer -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load -repair_clock_nets

# Count the wire repair's buffers on the trunk
set repaired 0
foreach net [$block getNets] {
    if {![regexp {^clk_(port|root|trunk_\d+)$} [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(wire|load_slew)\d+$} [[$iterm getInst] getName]]} {
            incr repaired
        }
    }
}
puts "cts: $repaired wire repair buffers on the trunk"

# Join each SRAM clock pin to the nearest leaf net of the tree
# A leaf buffer drives scan flops and reaches the clk port through buffers only, so the macro is
# clocked with the free-running flops around it and never behind a clock gate.
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[$net getName] eq "clk"} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

set leaf_drivers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict set leaf_drivers [$driver getInst] 1
        }
    }
}
set leaf_drivers [lmap driver [dict keys $leaf_drivers] {
    expr {[ungated $driver] ? $driver : [continue]}
}]
puts "ungated leaf buffers: [llength $leaf_drivers]"
if {[llength $leaf_drivers] == 0} {
    error "no leaf buffers found on the clock tree"
}
foreach pin $macro_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    $pin connect [[$best findITerm Y] getNet]
    puts [format "%s/clk joined to %s, %.1f um away" [$macro getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Time the tree at the slow corner for balancing
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Balance the clock tree's leaf nets
# The tree builder leaves the leaf nets' mean arrivals spread over about 170 ps, mostly
# between branches. Each branch is delayed by clock buffers at its highest node, by the least
# delay that all the leaves below it need to reach the target, in a few rounds.
set balance_cell BUFx2_ASAP7_75t_L
set balance_split_cell BUFx4_ASAP7_75t_L
set balance_rounds 3
set balance_quantile 0.98

proc clock_sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Measure each clock net's own register and SRAM pins
proc measure_clock_nets {block} {
    set arrivals [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![clock_sink_pin $iterm]} {
                continue
            }
            set arrival [pin_arrival $iterm]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count > 0} {
            dict set arrivals [$net getName] [expr {$sum / $count}]
        }
    }
    return $arrivals
}

# Least delay needed below a tree node, from the clock net that the node drives
proc needed_delay {net target arrivals} {
    global needed
    set name [$net getName]
    set least 1e9
    if {[dict exists $arrivals $name]} {
        set least [expr {$target - [dict get $arrivals $name]}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [clock_sink_pin $iterm]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set below [needed_delay [$output getNet] $target $arrivals]
                dict set needed [$iterm getInst] $below
                set least [expr {min($least, $below)}]
            }
        }
    }
    return $least
}

# Insert delay top-down, each node taking what its parents have not given
proc insert_delay {net given step} {
    global needed balance_cell inserted_count
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [clock_sink_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set pad [expr {[dict get $needed $inst] - $given}]
        set count [expr {int(floor($pad / $step + 0.25))}]
        set pin_name [[$iterm getMTerm] getName]
        # Keep the location inside the core, since the tree builder leaves some buffers outside
        # it until legalization.
        lassign [$inst getLocation] x y
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        set unit [$block getDbUnitsPerMicron]
        for {set i 0} {$i < $count} {incr i} {
            set input_net [$iterm getNet]
            set buffer [insert_buffer -buffer_cell $balance_cell -net [$input_net getName] \
                -load_pins [list [$inst getName]/$pin_name] \
                -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
                -buffer_name clkbal -net_name clkbal]
            [$iterm getNet] setSigType CLOCK
            incr inserted_count
        }
        set below_given [expr {$given + max(0, $count) * $step}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                insert_delay [$output getNet] $below_given $step
            }
        }
    }
}

# Give the registers of each upper clock net a leaf buffer of their own
# A few registers hang on nets that also drive the next buffer level, and they could not be
# delayed without delaying that whole branch.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[clock_sink_pin $iterm]} {
            lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr branches
        }
    }
    if {$branches == 0 || [llength $sinks] == 0} {
        continue
    }
    insert_buffer -buffer_cell $balance_split_cell -net [$net getName] -load_pins $sinks \
        -buffer_name clksplit -net_name clksplit
    incr split_count
}
foreach net [$block getNets] {
    if {[string match clksplit* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "clock balance: $split_count upper nets gave their registers a leaf buffer"

set clock_root [$block findNet clk]
set step 20.0
set inserted_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [measure_clock_nets $block]
    set means [lsort -real [dict values $arrivals]]
    if {$round == 1} {
        set target [lindex $means [expr {int($balance_quantile * ([llength $means] - 1))}]]
    }
    puts [format "clock balance round %d: %d nets, mean arrival %.1f to %.1f ps, target %.1f ps" \
        $round [llength $means] [lindex $means 0] [lindex $means end] $target]
    set needed [dict create]
    needed_delay $clock_root $target $arrivals
    set before $inserted_count
    insert_delay $clock_root 0.0 $step
    puts "clock balance round $round: [expr {$inserted_count - $before}] buffers inserted"
    if {$inserted_count == $before} {
        break
    }
}
estimate_parasitics -placement
set arrivals [measure_clock_nets $block]
set means [lsort -real [dict values $arrivals]]
puts [format "clock balance: %d buffers, mean arrival %.1f to %.1f ps" $inserted_count [lindex $means 0] [lindex $means end]]

# Legalize with the reach that the blocked gaps over the middle macro columns need
detailed_placement -max_displacement {60 30}

write_db $build_dir/9_cts_tree.odb

# Read the constraints again on the balanced tree
# The port budgets count from the mean clock arrival at the registers, which is only known now.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair the scan links' slew
# The chains are stitched after placement, so their nets have had no repair yet.
repair_design -slew_margin 5 -cap_margin 5

# Repair hold with the scan controls free
# One HB delay cell does the work of several small buffers on a scan link between two clock
# gates' branches. The platform bars every *xp* cell, so these four are freed here.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# Repair setup with the scan controls held
# Left free, the shift paths through the scan_en tree are timed at the functional period.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_last_gasp -max_passes 3
detailed_placement -max_displacement {60 30}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build_dir/9_cts.odb
stage_done cts
