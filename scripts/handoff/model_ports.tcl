# Port timing of one corner's timing model against the level's own

source scripts/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set tolerance [expr {[info exists ::env(HANDOFF_MODEL_TOLERANCE)] ? $::env(HANDOFF_MODEL_TOLERANCE) : 5.0}]
puts "model_ports: $level at the $corner corner, tolerance $tolerance ps"

# Read the recorded port and clock timing
proc read_record {name columns} {
    global work_dir
    set lines {}
    set file [open $work_dir/$name]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != $columns} { error "model_ports: unparsed line in $name: $line" }
        lappend lines $line
    }
    close $file
    if {![llength $lines]} { error "model_ports: $name lists nothing" }
    return $lines
}
set records [read_record ports_$corner.txt 11]
set clock_records [read_record clocks_$corner.txt 6]
puts "model_ports: [llength $records] ports and [llength $clock_records] clocks recorded"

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

# Give each clock port its clock
# A generated clock of the level has no port here. Its ports are timed against the clock of the
# port that it derives from, over as many of that clock's cycles as the generated clock's period
# spans, as the next level times them against the model's arcs.
set clocks {}
set uncertainties {}
foreach record $clock_records {
    lassign $record clock source source_period period setup_uncertainty hold_uncertainty
    set port [get_ports -quiet $source]
    if {$port eq ""} { error "model_ports: clock $clock comes from $source, which is not a port of the model" }
    set ratio [expr {round($period / $source_period)}]
    if {abs($period - $ratio * $source_period) > 0.001} { error "model_ports: clock $clock is no whole multiple of the clock of $source" }
    dict set clocks $clock [list $source $ratio]
    if {[get_clocks -quiet $source] eq ""} {
        create_clock -name $source -period $source_period $port
        set_propagated_clock [get_clocks $source]
    }
    if {$ratio == 1} {
        set_clock_uncertainty -setup $setup_uncertainty [get_clocks $source]
        set_clock_uncertainty -hold $hold_uncertainty [get_clocks $source]
        dict set uncertainties $source [list $setup_uncertainty $hold_uncertainty]
    }
}

# Give each port its recorded arrival or required time and each output its load
# The clock uncertainty is applied here, so an output's required times, which include it, are
# given as external delays without it.
set multicycle {}
foreach record $records {
    lassign $record name direction clock period max min setup hold load
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "model_ports: port $name of ports_$corner.txt is not a port of the model" }
    if {![dict exists $clocks $clock]} { error "model_ports: clock $clock of port $name is not in clocks_$corner.txt" }
    lassign [dict get $clocks $clock] source ratio
    if {![dict exists $uncertainties $source]} { error "model_ports: clock $source has no uncertainty in clocks_$corner.txt" }
    lassign [dict get $uncertainties $source] setup_uncertainty hold_uncertainty
    if {$direction eq "input"} {
        set_input_delay -clock $source -max $max $port
        if {$min ne "INF"} { set_input_delay -clock $source -min $min $port }
    } else {
        set_output_delay -clock $source -max [expr {$period - $setup_uncertainty - $max}] $port
        if {$min ne "INF"} { set_output_delay -clock $source -min [expr {$hold_uncertainty - $min}] $port }
        set_load $load $port
    }
    if {$ratio > 1} { dict lappend multicycle $ratio [get_pins u_model/$name] }
}

# Time the ports of generated clocks over their cycles of the port's clock
dict for {ratio pins} $multicycle {
    set_multicycle_path $ratio -setup -through $pins
    set_multicycle_path [expr {$ratio - 1}] -hold -through $pins
    puts "model_ports: [llength $pins] pins timed over $ratio cycles with set_multicycle_path $ratio -setup and [expr {$ratio - 1}] -hold"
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
# The model is meant to be read with the grade's derates, and only that reading gives the verdict.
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
