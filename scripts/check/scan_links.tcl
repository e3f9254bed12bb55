# Scan links by clock group

source scripts/flow/common.tcl

if {![info exists ::env(CHECK_ODB)]} {
    puts "scan_links: FAIL: CHECK_ODB is not set"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "scan_links: FAIL: $::env(CHECK_ODB) holds no block"
    exit 1
}

# Find the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name a register's clock group
# The group is the clock gate copy above the register, or for a free register the group
# buffer of its half at the root. Before the tree stage neither exists for free registers.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        if {[regexp {^clk_(west|east)_(free|gates)$} [$net getName]]} {
            return [$net getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Trace a scan input to its flop or port
# Buffers and hold delay cells on the way are passed.
proc link_source {net} {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master]} {
            return $cell
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Classify the links between flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set group [dict create]
set leaf [dict create]
set ungrouped 0
foreach inst $flops {
    set name [clock_group $inst]
    if {$name eq ""} {
        incr ungrouped
    }
    dict set group $inst $name
    dict set leaf $inst [[[$inst findITerm CLK] getNet] getName]
}
set kind [dict create]
set counts [dict create same_leaf 0 same_group 0 cross_group 0]
set broken 0
set delayed 0
foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set source [link_source [$scan_input getNet]]
    if {$source eq "port"} {
        continue
    }
    if {$source eq "" || $source eq $inst} {
        incr broken
        continue
    }
    if {[net_driver [$scan_input getNet]] ne "" && [[net_driver [$scan_input getNet]] getInst] ne $source} {
        incr delayed
    }
    if {[dict get $group $source] ne [dict get $group $inst]} {
        set class cross_group
    } elseif {[dict get $leaf $source] ne [dict get $leaf $inst]} {
        set class same_group
    } else {
        set class same_leaf
    }
    dict set kind $inst $class
    dict incr counts $class
}
set links [expr {[dict get $counts same_leaf] + [dict get $counts same_group] + [dict get $counts cross_group]}]
puts "scan_links: [llength $flops] scan flops, $links links between flops, $broken scan inputs not traced to a flop or port"
puts "scan_links: $delayed links with a buffer or delay cell"
puts [format "scan_links: %6d links within one leaf net" [dict get $counts same_leaf]]
puts [format "scan_links: %6d links between leaf nets of one clock group" [dict get $counts same_group]]
puts [format "scan_links: %6d links between clock groups" [dict get $counts cross_group]]

# Count group links by chain
set most 0
foreach output [bus_pins scan_out $scan_chains] {
    set source [link_source [[$block findBTerm $output] getNet]]
    set count 0
    set length 0
    while {$source ne "" && $source ne "port" && $length < [llength $flops]} {
        if {[dict exists $kind $source] && [dict get $kind $source] eq "cross_group"} {
            incr count
        }
        incr length
        set source [link_source [[$source findITerm SI] getNet]]
    }
    set most [expr {max($most, $count)}]
}
puts "scan_links: at most $most links between clock groups in a chain"
if {$broken > 0 || $links == 0} {
    puts "scan_links: FAIL: the chains could not be traced"
    exit 1
}
if {$ungrouped > 0} {
    puts "scan_links: FAIL: $ungrouped flops in no clock group, so the database has no clock tree of the tree stage"
    exit 1
}

# Time the scan inputs by link class
# This runs only with CHECK_TIMING set. The inputs are timed as the tree stage times them, with
# both corners, the scan controls free and placement parasitics with clock wires on M5.
if {![info exists ::env(CHECK_TIMING)]} {
    exit 0
}
read_corners
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set margin 10.0
set worst [dict create same_leaf 1e9 same_group 1e9 cross_group 1e9]
set missing [dict create same_leaf 0 same_group 0 cross_group 0]
set under [dict create same_leaf 0 same_group 0 cross_group 0]
dict for {inst class} $kind {
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    dict set worst $class [expr {min([dict get $worst $class], $slack)}]
    if {$slack < 0} {
        dict incr missing $class
    }
    if {$slack < $margin} {
        dict incr under $class
    }
}
foreach class {same_leaf same_group cross_group} {
    puts [format "scan_links: %-11s %6d links, %6d miss hold, %6d under %.0f ps, worst %.1f ps" $class \
        [dict get $counts $class] [dict get $missing $class] [dict get $under $class] $margin [dict get $worst $class]]
}
report_worst_slack -min
