# Parasitics and timing model of one corner

source scripts/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
puts "handoff: $level at the $corner corner"

# Read this corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's delays, and
# the fast view then hides the hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)

# Extract the parasitics
# Extraction does not annotate the timer, so the SPEF is read back into the session.
set spef $out_dir/${level}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
clean [list read_spef $spef]
puts "handoff: wrote $spef"

# Copy the constraints without their driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written with no driving cell at all. The copy sits beside the files that the SDC sources.
set model_sdc $::env(HANDOFF_MODEL_SDC)
set copy_dir $work_dir/$corner
file mkdir $copy_dir
foreach file $::env(HANDOFF_SDC_FILES) {
    file copy -force $file $copy_dir
}
set source [open $model_sdc]
set lines [split [read $source] \n]
close $source
set kept ""
set command ""
set removed 0
foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr removed
    } else {
        append kept $command
    }
    set command ""
}
if {[regexp -line {^\s*set_driving_cell\M} $kept]} {
    error "handoff: $model_sdc sets a driving cell inside a block, which the copy cannot drop"
}
set copy $copy_dir/[file tail $model_sdc]
set target [open $copy w]
puts -nonewline $target $kept
close $target
puts "handoff: $copy drops $removed set_driving_cell command(s)"

# Time the level as the next level sees it
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
clean [list read_sdc $copy]
set_propagated_clock [all_clocks]

# Record the port timing that the model must reproduce
# For each port: the clock of its external delay with that clock's period, and its setup and hold
# slack. An input also gets its latest and earliest arrival, and an output its required times
# (arrival plus setup slack, arrival less hold slack), from the edge of that clock at 0. Times
# are in ps, as the slack properties are. The read-back times the model against these figures
# (model_ports.tcl).
proc port_times {vertex side} {
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] - clock]} continue
            if {[string match "*(clock *" [$path tag]]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}
set ports_file [open $work_dir/ports_$corner.txt w]
puts $ports_file "# port direction clock period_ps max_ps min_ps setup_slack_ps hold_slack_ps"
set recorded 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set late [port_times $vertex max]
    set early [port_times $vertex min]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![dict size $late] || $setup eq "INF"} continue
    # A port held by case analysis has an arrival but no timed path
    set direction [get_property $port direction]
    set through [expr {$direction eq "output" ? "-to" : "-from"}]
    if {![llength [find_timing_paths $through $port -path_delay max]]} continue
    if {[dict size $late] > 1} { error "handoff: port $name is timed against several clocks: [dict keys $late]" }
    set clock [lindex [dict keys $late] 0]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set max [dict get $late $clock]
    set min [expr {[dict exists $early $clock] ? [dict get $early $clock] : $max}]
    if {$direction eq "output"} {
        set max [expr {$max + $setup}]
        set min [expr {$hold eq "INF" ? "INF" : $min - $hold}]
    }
    puts $ports_file [format "%s %s %s %.3f %.3f %s %.3f %s" $name $direction $clock $period $max \
        [expr {$min eq "INF" ? "INF" : [format %.3f $min]}] $setup [expr {$hold eq "INF" ? "INF" : [format %.3f $hold]}]]
    incr recorded
}
close $ports_file
if {!$recorded} { error "handoff: no port of $level is timed" }
puts "handoff: recorded the timing of $recorded ports in $work_dir/ports_$corner.txt"

# Write the timing model
set model $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model
puts "handoff: wrote $model"
