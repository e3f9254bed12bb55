# Port timing of one corner's timing model against the level's own
#
# The corner's session (corner.tcl) recorded, for every timed port of the level, the clock of its
# external delay, its latest and earliest arrival (inputs) or required times (outputs), and its
# setup and hold slack. This sta session instantiates the model alone in a wrapper, gives each
# port the same arrival or required time from the same clock edge, with propagated clocks and no
# driving cell, as the model was written, and compares the model's slack with the level's, port
# by port. It writes the worst difference of each port group (the name without its bit index) to
# model_ports_CORNER.txt and gives the verdict FAIL when any port differs by more than
# HANDOFF_MODEL_TOLERANCE ps (default 5). It stops with an error when the record is missing or
# unparsed, or when a recorded port is missing from the model.

source scripts/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set tolerance [expr {[info exists ::env(HANDOFF_MODEL_TOLERANCE)] ? $::env(HANDOFF_MODEL_TOLERANCE) : 5.0}]
puts "model_ports: $level at the $corner corner, tolerance $tolerance ps"

# Read the recorded port timing
set records {}
set file [open $work_dir/ports_$corner.txt]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 8} { error "model_ports: unparsed line in ports_$corner.txt: $line" }
    lappend records $line
}
close $file
if {![llength $records]} { error "model_ports: ports_$corner.txt lists no port" }

# Write a wrapper with the level's ports around one instance of its model
# The port list and declarations are read line by line from the netlist's module header, up to
# the first line after them that declares no port.
set file [open $out_dir/$level.v]
set header ""
set declarations {}
set connections {}
set state before
while {[gets $file line] >= 0} {
    if {$state eq "before"} {
        if {[regexp "^\\s*module $level \\(" $line]} { set state list }
    }
    if {$state eq "list"} {
        append header $line " "
        if {[string first ";" $line] >= 0} { set state ports }
        continue
    }
    if {$state eq "ports"} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;\s*$} $line - direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        } elseif {[string trim $line] ne "" && [llength $declarations]} {
            break
        }
    }
}
close $file
if {![regexp "module $level \\((\[^;\]*)\\);" $header - port_list] || ![llength $declarations]} {
    error "model_ports: no module header of $level in $level.v"
}
set wrapper $work_dir/model_wrapper_$corner.v
set file [open $wrapper w]
puts $file "// Wrapper around the $level timing model, written by scripts/handoff/model_ports.tcl"
puts $file "module ${level}_model ($port_list);"
puts $file [join $declarations \n]
puts $file "  $level u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
puts "model_ports: wrapper with [llength $declarations] port declarations"

# Read the model alone and link the wrapper
clean [list read_liberty $out_dir/${level}_$corner.lib]
clean [list read_verilog $wrapper]
clean [list link_design ${level}_model]

# Give each clock of the level its period on its source port
# A generated clock of the level has no port here; its ports are compared against the model's
# arcs on the clock port that it derives from, at the generated clock's period.
set clocks {}
foreach record $records {
    lassign $record name direction clock period
    dict set clocks $clock $period
}
dict for {clock period} $clocks {
    set port [get_ports -quiet $clock]
    if {$port ne ""} {
        create_clock -name $clock -period $period $port
        set_propagated_clock [get_clocks $clock]
    } else {
        create_clock -name $clock -period $period
        puts "model_ports: $clock has no source port here, timed as a virtual clock of $period ps"
    }
}

# Give each port its recorded arrival or required time
foreach record $records {
    lassign $record name direction clock period max min
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "model_ports: port $name of ports_$corner.txt is not a port of the model" }
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $max $port
        if {$min ne "INF"} { set_input_delay -clock $clock -min $min $port }
    } else {
        set_output_delay -clock $clock -max [expr {$period - $max}] $port
        if {$min ne "INF"} { set_output_delay -clock $clock -min [expr {-$min}] $port }
    }
}

# Compare the slacks port by port
# Returns the worst level slack, model slack and difference of each port group and check, the
# number of checks over the tolerance, the number compared and the worst difference of each check.
proc compare {} {
    global records tolerance
    sta::worst_slack_cmd max
    set groups {}
    set over 0
    set compared 0
    set worst [dict create setup {0 -} hold {0 -}]
    foreach record $records {
        lassign $record name direction clock period max min setup hold
        set port [get_ports $name]
        set model_setup [get_property $port slack_max]
        set model_hold [get_property $port slack_min]
        set group [regsub {\[\d+\]$} $name {}]
        foreach check {setup hold} level_slack [list $setup $hold] model_slack [list $model_setup $model_hold] {
            if {$level_slack eq "INF" && $model_slack eq "INF"} continue
            if {$level_slack eq "INF" || $model_slack eq "INF"} {
                set difference INF
            } else {
                set difference [expr {$model_slack - $level_slack}]
            }
            set key [list $group $direction $check]
            if {![dict exists $groups $key]} {
                dict set groups $key [list $level_slack $model_slack $difference 0]
            }
            lassign [dict get $groups $key] worst_level worst_model worst_difference count
            if {$level_slack ne "INF" && ($worst_level eq "INF" || $level_slack < $worst_level)} { set worst_level $level_slack }
            if {$model_slack ne "INF" && ($worst_model eq "INF" || $model_slack < $worst_model)} { set worst_model $model_slack }
            if {$difference eq "INF" || ($worst_difference ne "INF" && abs($difference) > abs($worst_difference))} {
                set worst_difference $difference
            }
            dict set groups $key [list $worst_level $worst_model $worst_difference [incr count]]
            if {$difference eq "INF" || abs($difference) > $tolerance} { incr over }
            if {$difference eq "INF" || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                dict set worst $check [list $difference $group]
            }
            incr compared
        }
    }
    return [list $groups $over $compared $worst]
}

proc slack_text {value format} {
    return [expr {$value eq "INF" ? "INF" : [format $format $value]}]
}

# Time the model as it is handed off, and again with the grade's derates
# The model holds one delay for each arc. The grade's derates, which the hand-off ships, reach its
# clock-to-output arcs but not its setup and hold constraints.
set nominal [compare]
source $out_dir/grade_derates.tcl
apply_grade_derates $corner {}
set derated [compare]

# Report
set report [open $work_dir/model_ports_$corner.txt w]
puts $report "# $level $corner: slack of the level and of its timing model, worst of each port group;"
puts $report "# a positive difference is the model's optimism, read as handed off and with the grade's derates"
set header [format "%-22s %-6s %-5s %5s %10s %10s %10s %10s %10s" group dir check ports level_ps \
    model_ps diff_ps derated_ps diff_ps]
puts $report $header
puts $header
dict for {key values} [lindex $nominal 0] {
    lassign $key group direction check
    lassign $values level_slack model_slack difference count
    lassign [dict get [lindex $derated 0] $key] - derated_slack derated_difference
    set line [format "%-22s %-6s %-5s %5d %10s %10s %10s %10s %10s" $group $direction $check $count \
        [slack_text $level_slack %.1f] [slack_text $model_slack %.1f] [slack_text $difference %+.1f] \
        [slack_text $derated_slack %.1f] [slack_text $derated_difference %+.1f]]
    puts $report $line
    puts $line
}
close $report

# Give the verdict
# The comparison is a measurement: a model that differs from the level is reported with its
# verdict, on the derated reading, and does not stop the hand-off. A port that cannot be compared
# has stopped it above.
foreach name {nominal derated} {
    lassign [set $name] - over compared worst
    lassign [dict get $worst setup] setup_worst setup_group
    lassign [dict get $worst hold] hold_worst hold_group
    set text($name) [format "%d of %d port checks differ by more than %.1f ps; setup at most %s ps (%s), hold at most %s ps (%s)" \
        $over $compared $tolerance [slack_text $setup_worst %+.1f] $setup_group [slack_text $hold_worst %+.1f] $hold_group]
    set verdict($name) [expr {$over ? "FAIL" : "PASS"}]
}
puts "model_ports: verdict $verdict(derated), with the grade's derates $text(derated); as handed off $text(nominal)"
puts "model_ports: done"
