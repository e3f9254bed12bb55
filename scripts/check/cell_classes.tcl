# Placed cells by class

foreach name {CHECK_ODB} {
    if {![info exists ::env($name)]} {
        puts "cell_classes: FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "cell_classes: FAIL: $::env(CHECK_ODB) holds no block"
    exit 1
}

# Classify by master type and by the name prefix that each flow step gives its cells
# Synthesized cells have names of the form _123_ or a register's name, so a prefix that no
# step is known to give is counted apart, rather than as logic.
set classes {taps fill ports slew setup hold clock inverters logic unknown}
set counts [dict create]
set areas [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set unknown_prefixes [dict create]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set leaf [lindex [split [$inst getName] "/."] end]
    regexp {^[A-Za-z_]*} $leaf prefix
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *TAPCELL* [$master getName]]} {
        set class taps
    } elseif {$type in {CORE_SPACER} || [string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
        set class fill
    } elseif {[$master isBlock]} {
        continue
    } elseif {[regexp {^(input|output)\d} $leaf]} {
        set class ports
    } elseif {[regexp {^(place|split|wire|max_cap|max_length|fanout|slew|load_slew)\d+$} $leaf]} {
        set class slew
    } elseif {[regexp {^(rebuffer|sizeup|gate_clone|clone|rmv|pin_swap)\d+$} $leaf]} {
        set class setup
    } elseif {[regexp {^hold\d+$} $leaf]} {
        set class hold
    } elseif {[string match ICG* [$master getName]]
              || ([regexp {clk|clock} $leaf] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]])} {
        set class clock
    } elseif {[regexp {^_\d+_$} $leaf] && [string match INV* [$master getName]]} {
        set class inverters
    } elseif {[string match _* $leaf] || [string match *DFF* $leaf] || [string match *\]* $leaf] || [string match *\$* $leaf]} {
        set class logic
    } elseif {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
        set class logic
    } else {
        set class unknown
        dict incr unknown_prefixes $prefix
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Report
# Synthesized inverters are counted apart, since most follow a scan flop's only output (QN).
puts [format "%-16s %8s %12s" class cells "area um2"]
set total 0
foreach class $classes {
    puts [format "%-16s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
}
puts [format "%-16s %8d" total $total]
dict for {prefix count} $unknown_prefixes {
    puts "cell_classes: unclassified prefix '$prefix': $count cells"
}
