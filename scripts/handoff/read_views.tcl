# Read-back of the abstract and the timing models

source scripts/handoff/common.tcl
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "read_views: FAIL: $message"
}

# Read the abstract
puts "read_views: reading $out_dir/$level.lef"
clean [list read_lef $platform_dir/lef/asap7_tech_1x_201209.lef]
set lef_pins {}
if {[catch {clean [list read_lef $out_dir/$level.lef]} message]} {
    fail "$level.lef: $message"
} else {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$level.lef has no macro $level"
    } elseif {![$master isBlock] || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
        fail "$level.lef: macro $level is no block of a real size"
    } else {
        foreach mterm [$master getMTerms] {
            lappend lef_pins [$mterm getName]
        }
        set unit [[ord::get_db] getDbuPerMicron]
        puts [format "read_views: %s.lef macro %s, %.3f by %.3f um, %d pins" $level $level \
            [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}] \
            [llength $lef_pins]]
    }
}
if {[llength $lef_pins] == 0} {
    fail "$level.lef gives no pin"
}
set lef_pins [lsort $lef_pins]

# Read each corner's timing model
# Its pins, bus bits and supplies included, must be the abstract's.
foreach corner {slow typical fast} {
    set file $out_dir/${level}_$corner.lib
    puts "read_views: reading $file"
    if {[catch {clean [list read_liberty $file]} message]} {
        fail "[file tail $file]: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        fail "[file tail $file] has no cell $level in library ${level}_$corner"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        if {![$pin is_bus]} {
            lappend pins [get_name $pin]
        }
    }
    set pins [lsort $pins]
    puts "read_views: [file tail $file] cell $level, [llength $pins] pins"
    if {[llength $lef_pins] && $pins ne $lef_pins} {
        set only_lib [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        set only_lef [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
        fail "[file tail $file] and $level.lef differ in pins: [llength $only_lib] only in the model\
            ([lrange $only_lib 0 4]), [llength $only_lef] only in the abstract ([lrange $only_lef 0 4])"
    }
}

# Summarize
if {$failures} {
    puts "read_views: $failures failure(s)"
    exit 1
}
puts "read_views: abstract and timing models read"
