# Clock routing layers

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "clock_layers: FAIL: $message"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "clock_layers: $failures failure(s)"
        exit 1
    }
    puts "clock_layers: all figures within their limits"
    exit 0
}

# Read the settings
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
set trunk_layers [dict get {vrf_simd {M5 M6} vrf_top {M6 M7}} $level]
if {[info exists ::env(CLOCK_LAYERS)]} {
    set trunk_layers $::env(CLOCK_LAYERS)
    puts "clock_layers: layer rule set by CLOCK_LAYERS"
}
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk"}]
set pin_limit [expr {[info exists ::env(PIN_ACCESS_LIMIT)] ? $::env(PIN_ACCESS_LIMIT) : 2.0}]
if {![string is double -strict $pin_limit] || $pin_limit < 0} {
    fail "PIN_ACCESS_LIMIT is $pin_limit, expected a length in um"
    finish
}
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
    finish
}

puts "clock_layers: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
    finish
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Order the routing layers
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set lowest_trunk [llength $routing_layers]
foreach name $trunk_layers {
    set index [lsearch -exact $routing_layers $name]
    if {$index < 0} {
        fail "trunk layer $name is not a routing layer of the technology"
        finish
    }
    set lowest_trunk [expr {min($lowest_trunk, $index)}]
}
set pin_layers [lrange $routing_layers 0 [expr {$lowest_trunk - 1}]]
puts "clock_layers: block [$block getName], level $level"
puts "clock_layers: trunk layers $trunk_layers, pin access on [join $pin_layers {, }] up to $pin_limit um per pin"

# Classify a cell on a clock net
# Dummy loads that clock tree synthesis adds for balance are buffers or inverters with an
# unconnected output, so they end the tree like a flop.
proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* $name] ? "macro" : "partition"}]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        return flop
    }
    set driven 0
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr driven
        }
    }
    if {$driven == 0} {
        return load
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $name]} {
        return buffer
    }
    return logic
}

# Trace the clock tree from the ports
set queue {}
set port_nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found or not connected"
        continue
    }
    lappend queue [$bterm getNet]
    lappend port_nets [[$bterm getNet] getName]
}
set net_class [dict create]
set kind_count [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $net_class $name]} {
        continue
    }
    set from_port [expr {$name in $port_nets}]
    set continues 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set kind [sink_kind $iterm]
        dict incr kind_count $kind
        if {$kind in {buffer gate logic partition}} {
            set continues 1
        }
        if {$kind in {buffer gate logic}} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict set net_class $name [expr {$from_port || $continues ? "trunk" : "leaf"}]
}
if {[dict size $net_class] == 0} {
    fail "no clock nets found from ports $clock_ports"
    finish
}
set trunk_count [llength [lsearch -all -exact [dict values $net_class] trunk]]
puts "clock_layers: [dict size $net_class] clock nets, $trunk_count above the last buffer level"
set sinks {}
dict for {kind count} $kind_count {
    lappend sinks "$count $kind"
}
puts "clock_layers: clock pins reached: [join $sinks {, }]"

# Read the routed segments of a net as {layer x0 y0 x1 y1 box}
proc net_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -code error "net [$net getName] has no routed wire"
    }
    set segments {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            set point [$step cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[$shape isSegment]} {
                lappend segments [list [[$step cget -layer] getName] $x $y $next_x $next_y \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
            set x $next_x
            set y $next_y
        }
    }
    return $segments
}

# Add to a value in a nested dict
proc accumulate {name keys amount} {
    upvar 1 $name table
    set value 0.0
    if {[dict exists $table {*}$keys]} {
        set value [dict get $table {*}$keys]
    }
    dict set table {*}$keys [expr {$value + $amount}]
}

proc value_or_zero {table args} {
    return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : 0.0}]
}

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Tell whether a point lies on a segment of the same layer
proc on_segment {x y segment} {
    lassign $segment layer x0 y0 x1 y1
    return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Group the pin access segments of a net into connected pieces
proc pieces {segments} {
    set count [llength $segments]
    for {set index 0} {$index < $count} {incr index} {
        set group($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $segments $first] layer_a ax0 ay0 ax1 ay1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set other [lindex $segments $second]
            lassign $other layer_b bx0 by0 bx1 by1
            set joined [expr {($ax0 == $bx0 && $ay0 == $by0) || ($ax0 == $bx1 && $ay0 == $by1) ||
                              ($ax1 == $bx0 && $ay1 == $by0) || ($ax1 == $bx1 && $ay1 == $by1)}]
            if {!$joined && $layer_a eq $layer_b} {
                set joined [expr {[on_segment $ax0 $ay0 $other] || [on_segment $ax1 $ay1 $other] ||
                                  [on_segment $bx0 $by0 [lindex $segments $first]] ||
                                  [on_segment $bx1 $by1 [lindex $segments $first]]}]
            }
            if {$joined} {
                set from $group($second)
                set to $group($first)
                foreach index [array names group] {
                    if {$group($index) == $from} {
                        set group($index) $to
                    }
                }
            }
        }
    }
    set result [dict create]
    for {set index 0} {$index < $count} {incr index} {
        dict lappend result $group($index) [lindex $segments $index]
    }
    return [dict values $result]
}

# Sum the wire of every clock net by class and layer
set length [dict create]
set access [dict create]
set off_nets [dict create]
set access_pieces 0
set longest_access 0.0
set unrouted {}
dict for {name class} $net_class {
    set net [$block findNet $name]
    if {[catch {net_segments $net} segments]} {
        lappend unrouted $name
        continue
    }
    if {[llength $segments] == 0} {
        fail "net $name has a wire without segments"
        continue
    }
    set low {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set um [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        accumulate length [list $class $layer] $um
        if {$class eq "trunk" && $layer in $pin_layers} {
            lappend low $segment
        } elseif {$class eq "trunk" && $layer ni $trunk_layers} {
            accumulate off_nets [list $name $layer] $um
        }
    }
    if {![llength $low]} {
        continue
    }

    # Take a short low piece that touches a pin as pin access
    set boxes [pin_boxes $net]
    foreach piece [pieces $low] {
        set piece_um 0.0
        foreach segment $piece {
            lassign $segment layer x0 y0 x1 y1
            set piece_um [expr {$piece_um + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        set touched 0
        foreach box $boxes {
            foreach segment $piece {
                if {[boxes_touch [lindex $segment 5] $box]} {
                    set touched 1
                    break
                }
            }
        }
        set table [expr {$touched && $piece_um <= $pin_limit ? "access" : "off_nets"}]
        if {$table eq "access"} {
            incr access_pieces
            set longest_access [expr {max($longest_access, $piece_um)}]
        }
        foreach segment $piece {
            lassign $segment layer x0 y0 x1 y1
            set um [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$table eq "access"} {
                accumulate access [list $layer] $um
            } else {
                accumulate off_nets [list $name $layer] $um
            }
        }
    }
}

if {[llength $unrouted]} {
    foreach name [lrange $unrouted 0 9] {
        puts "clock_layers: net $name has no routed wire"
    }
    fail "[llength $unrouted] of [dict size $net_class] clock nets have no routed wire"
}

# Print the table by class and layer
puts ""
puts [format "%-6s %-6s %12s %12s %12s" class layer wire_um pin_access off_layer]
foreach class {trunk leaf} {
    if {![dict exists $length $class]} {
        continue
    }
    foreach layer $routing_layers {
        if {![dict exists $length $class $layer]} {
            continue
        }
        set total [dict get $length $class $layer]
        if {$class eq "leaf"} {
            puts [format "%-6s %-6s %12.3f %12s %12s" $class $layer $total - -]
            continue
        }
        set pin_um [value_or_zero $access $layer]
        set off_um 0.0
        dict for {name layers} $off_nets {
            set off_um [expr {$off_um + [value_or_zero $layers $layer]}]
        }
        puts [format "%-6s %-6s %12.3f %12.3f %12.3f" $class $layer $total $pin_um $off_um]
    }
}
puts ""

# List the trunk nets off their layers, longest first
set off_total 0.0
set ranking {}
dict for {name layers} $off_nets {
    set net_um 0.0
    set parts {}
    dict for {layer um} $layers {
        set net_um [expr {$net_um + $um}]
        lappend parts [format "%s %.3f" $layer $um]
    }
    set off_total [expr {$off_total + $net_um}]
    lappend ranking [list $net_um $name [join $parts {, }]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranking] 0 19] {
    lassign $entry net_um name parts
    puts [format "clock_layers: trunk net %s off its layers: %.3f um (%s)" $name $net_um $parts]
}
if {[llength $ranking] > 20} {
    puts "clock_layers: [expr {[llength $ranking] - 20}] more trunk nets off their layers"
}

# Summarize
if {![dict exists $length trunk]} {
    fail "no routed trunk wire"
    finish
}
set off_result [expr {$off_total == 0.0 ? "PASS" : "FAIL"}]
puts [format "clock_trunk_off_layer: %.3f um on %d nets (limit 0 um outside %s and pin access) %s" \
    $off_total [dict size $off_nets] [join $trunk_layers {, }] $off_result]
set access_total 0.0
dict for {layer um} $access {
    set access_total [expr {$access_total + $um}]
}
puts [format "clock_pin_access: %.3f um in %d pieces at pins, longest %.3f um (allowed up to %s um per pin) INFO" \
    $access_total $access_pieces $longest_access $pin_limit]
if {$off_result eq "FAIL"} {
    incr failures
}
finish
