# Hand-off settings

set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flavours $::env(HANDOFF_FLAVOURS)
set extra_libraries $::env(HANDOFF_LIBS)
set corner_tags {slow SS typical TT fast FF}

# Read one corner's libraries
# The level's own libraries write their corner as {corner}, as the top does for the partition
# views of this hand-off.
proc read_corner_libraries {corner} {
    global platform_dir flavours extra_libraries corner_tags
    set tag [dict get $corner_tags $corner]
    foreach vt $flavours {
        foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                           SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach file $extra_libraries {
        set file [string map [list "{corner}" $corner] $file]
        puts "handoff: reading $file"
        read_liberty $file
    }
}

# Run a command and return its result and its messages
proc logged {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "$command failed: $result"
    }
    return [list $result $log]
}

# Pick the warnings and errors out of a log
proc faults {log} {
    return [regexp -all -line -inline {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $log]
}

# Run a command and stop on any warning or error that it prints
proc clean {command} {
    lassign [logged $command] result log
    set found [faults $log]
    if {[llength $found]} {
        error "$command printed [llength $found] warning(s) or error(s), first: [lindex $found 0]"
    }
    return $result
}
