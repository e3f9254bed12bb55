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
# are in ps, as the slack properties are. An output also gets its load, and an input the slack of
# its paths into the block's own timing checks, which differs from the port's slack where the
# input also feeds an output. The hand-off's models are generated from these figures
# (model_arcs.py), and the read-back times the models against them (model_ports.tcl).
proc port_times {vertex side {edges {rise fall}}} {
    set found {}
    foreach edge $edges {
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

# Give the worst slack of an input's paths that end at a timing check, INF without one
# Paths to outputs are skipped. When every path found ends at an output, more are asked for.
proc check_slack {port side} {
    foreach count {2 50} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count $count -endpoint_path_count 1]
        foreach end $ends {
            if {![sta::Pin_is_top_level_port [$end pin]]} {
                return [format %.3f [sta::time_sta_ui [$end slack]]]
            }
        }
        if {[llength $ends] < $count} { return INF }
    }
    error "handoff: the first $count $side paths of [get_full_name $port] all end at outputs"
}

# Find the inputs that reach an output
set feedthrough {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs timing] {
    if {[sta::Pin_is_top_level_port $pin]} { dict set feedthrough [get_full_name $pin] 1 }
}
puts "handoff: [dict size $feedthrough] inputs reach an output"

set ports_file [open $work_dir/ports_$corner.txt w]
puts $ports_file "# port direction clock period_ps max_ps min_ps setup_slack_ps hold_slack_ps load_ff check_setup_ps check_hold_ps"
set recorded 0
set port_clocks {}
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
    dict lappend port_clocks $clock $port
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set max [dict get $late $clock]
    set min [expr {[dict exists $early $clock] ? [dict get $early $clock] : $max}]
    if {$direction eq "output"} {
        set max [expr {$max + $setup}]
        set min [expr {$hold eq "INF" ? "INF" : $min - $hold}]
        set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
        set check_setup -
        set check_hold -
    } elseif {[dict exists $feedthrough $name]} {
        set load -
        set check_setup [check_slack $port max]
        set check_hold [check_slack $port min]
    } else {
        set load -
        set check_setup [format %.3f $setup]
        set check_hold [expr {$hold eq "INF" ? "INF" : [format %.3f $hold]}]
    }
    puts $ports_file [format "%s %s %s %.3f %.3f %s %.3f %s %s %s %s" $name $direction $clock $period $max \
        [expr {$min eq "INF" ? "INF" : [format %.3f $min]}] $setup [expr {$hold eq "INF" ? "INF" : [format %.3f $hold]}] \
        $load $check_setup $check_hold]
    incr recorded
}
close $ports_file
if {!$recorded} { error "handoff: no port of $level is timed" }
puts "handoff: recorded the timing of $recorded ports in $work_dir/ports_$corner.txt"

# Record the clocks
# For each clock: the clock port that it comes from with the period of the clock of that port,
# its own period, and its setup and hold uncertainty. A generated clock names its master's port.
# The constraints are read back from write_sdc, which writes each clock's source and uncertainty
# in one form.
set constraints $work_dir/$corner/level_constraints.sdc
write_sdc -no_timestamp $constraints
set source [open $constraints]
set generated_sources {}
set uncertainties {}
foreach line [split [read $source] \n] {
    if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{?([^\s\}]+)\}?\]} $line - clock origin]} {
        dict set generated_sources $clock $origin
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (.*)$} $line - check value target]} {
        if {![regexp {^\[get_clocks \{?([^\]\}]*)\}?\]$} $target - names]} { set names $target }
        foreach clock $names { dict lappend uncertainties $clock,$check $value }
    }
}
close $source
set port_periods {}
foreach clock_object [all_clocks] {
    if {[$clock_object is_generated] || [$clock_object is_virtual]} continue
    foreach pin [get_property $clock_object sources] {
        dict set port_periods [get_full_name $pin] [sta::time_sta_ui [$clock_object period]]
    }
}
set clocks_file [open $work_dir/clocks_$corner.txt w]
puts $clocks_file "# clock source source_period_ps period_ps setup_uncertainty_ps hold_uncertainty_ps"
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    if {[$clock_object is_generated]} {
        if {![dict exists $generated_sources $clock]} { error "handoff: $constraints gives the generated clock $clock no port as its source" }
        set origin [dict get $generated_sources $clock]
    } else {
        set origin [get_full_name [lindex [get_property $clock_object sources] 0]]
    }
    if {![dict exists $port_periods $origin] || [get_ports -quiet $origin] eq ""} {
        error "handoff: clock $clock does not come from a clock port"
    }
    foreach check {setup hold} {
        if {![dict exists $uncertainties $clock,$check] || [llength [dict get $uncertainties $clock,$check]] != 1} {
            error "handoff: $constraints gives clock $clock no single $check uncertainty"
        }
        set uncertainty($check) [dict get $uncertainties $clock,$check]
    }
    puts $clocks_file [format "%s %s %.3f %.3f %.3f %.3f" $clock $origin [dict get $port_periods $origin] \
        [sta::time_sta_ui [$clock_object period]] $uncertainty(setup) $uncertainty(hold)]
}
close $clocks_file
puts "handoff: recorded the clocks in $work_dir/clocks_$corner.txt"

# Write the timing model
# write_timing_model leaves the grade's derates out of every check and writes no arc for a port
# of a clock that is generated inside the block, so its model is raw material for model_arcs.py.
set model $work_dir/${level}_${corner}_written.lib
write_timing_model -library_name ${level}_$corner $model
puts "handoff: wrote $model"

# Tabulate the outputs of generated clocks
# For each load of the model's own table, the latest and earliest arrival and transition of each
# rise and fall. The loads are set last, since they replace the loads of the constraints.
set source [open $model]
set model_text [read $source]
close $source
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} $model_text - index]} {
    error "handoff: $model has no load template"
}
set loads [lmap value [split $index ,] {string trim $value}]
set generated_outputs {}
dict for {clock ports} $port_clocks {
    if {![[sta::find_clock $clock] is_generated]} continue
    foreach port $ports {
        if {[get_property $port direction] eq "output"} { lappend generated_outputs $port }
    }
}
set tables_file [open $work_dir/tables_$corner.txt w]
puts $tables_file "# port load_ff late_rise_ps late_fall_ps early_rise_ps early_fall_ps late_rise_slew_ps late_fall_slew_ps early_rise_slew_ps early_fall_slew_ps"
foreach load $loads {
    if {![llength $generated_outputs]} break
    set_load $load $generated_outputs
    sta::worst_slack_cmd max
    foreach port $generated_outputs {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set times {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set found [port_times $vertex $side $edge]
                if {[dict size $found] != 1} { error "handoff: [get_full_name $port] has no single $side $edge arrival" }
                lappend times [format %.3f [lindex [dict values $found] 0]]
            }
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend times [format %.3f [sta::time_sta_ui [$vertex slew $edge $side]]]
            }
        }
        puts $tables_file "[get_full_name $port] $load [join $times]"
    }
}
close $tables_file
puts "handoff: tabulated [llength $generated_outputs] output(s) of generated clocks at [llength $loads] loads in $work_dir/tables_$corner.txt"
