# Flat timing of vrf_top

# Session settings
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
set out_dir $::env(FLAT_OUT)/$mode/$corner
file mkdir $out_dir
sta::set_thread_count $::env(FLAT_THREADS)
set summary [open $out_dir/summary.txt w]
set failures 0

# Report a figure against its limit
proc record {figure value limit status {note ""}} {
  global mode corner summary failures
  set line [format "%-5s %-4s %-26s %12s  %-10s %-4s %s" \
    $mode $corner $figure $value $limit $status $note]
  puts $line
  puts $summary $line
  flush $summary
  if {$status ne "PASS"} {
    incr failures
  }
}

proc finish {} {
  global mode corner summary failures
  puts $summary "$mode $corner complete"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

proc step {text} {
  global mode corner
  puts "\[flat $mode $corner\] $text"
}

# Run a command and keep its messages
proc logged {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $result
  }
  return [list $result $log]
}

proc warnings {log} {
  return [regexp -all -line {^(Warning|Error).*$} $log]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Check the inputs
set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(FLAT_SDC)]
set missing 0
foreach file $inputs {
  if {![file readable $file]} {
    record input missing exists FAIL $file
    set missing 1
  }
}
if {$missing} {
  finish
}

# Read the corner's libraries
# The SRAM views are typical only, so both corners read the same file. Message 1212 flags
# timing groups on output pins of the ASAP7 libraries, which are harmless.
step "reading $corner libraries"
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
foreach memory $::env(FLAT_MEMORIES) {
  read_liberty $library_dir/$memory.lib
}

# Link both levels
# Tap, decap and filler cells have no timing view and no signal pin, so they stay black
# boxes. Any other missing cell or port fails the link.
step "linking $top"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {[catch {logged [list link_design $top]} result]} {
  record link error linked FAIL $result
  finish
}
lassign $result linked log
set physical 0
set link_faults 0
foreach line [split [string trim $log] \n] {
  if {![regexp {^(Warning|Error)} $line]} {
    continue
  }
  if {[regexp {module (\S+) not found\. Creating black box} $line - cell]} {
    set allowed 0
    foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
      if {[string match $pattern $cell]} {
        set allowed 1
      }
    }
    if {$allowed} {
      incr physical
      continue
    }
  }
  incr link_faults
}
if {!$linked || $link_faults} {
  record link "$link_faults faults" linked FAIL "see sta.log"
  finish
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    record link "no $instance" linked FAIL
    finish
  }
}
record link linked linked PASS \
  "[llength [get_cells -hierarchical *]] instances, $physical physical-only black boxes"

# Read the parasitics
# Read with -path, OpenSTA drops the coupling capacitance on the port nodes of a partition net,
# so the driver stitches the partition SPEF into the top SPEF under each instance by default.
# With -path the top SPEF goes first, since a top SPEF read after a partition SPEF drops the
# partition part of every boundary net.
set spef_warnings 0
set absent {}
foreach file [list $::env(TOP_SPEF) $::env(PARTITION_SPEF)] {
  if {![file readable $file]} {
    lappend absent $file
  }
}
if {$::env(FLAT_PARASITICS) eq "stitched"} {
  set spef_reads [list [list $::env(STITCHED_SPEF) ""]]
} else {
  set spef_reads [list [list $::env(TOP_SPEF) ""]]
  foreach instance $instances {
    lappend spef_reads [list $::env(PARTITION_SPEF) $instance]
  }
}
if {![llength $absent]} {
  foreach entry $spef_reads {
    lassign $entry file path
    if {![file readable $file]} {
      lappend absent $file
      continue
    }
    set command [list read_spef $file]
    if {$path ne ""} {
      set command [list read_spef -path $path $file]
    }
    step "reading SPEF $file [expr {$path eq "" ? "" : "under $path"}]"
    lassign [logged $command] - log
    incr spef_warnings [warnings $log]
  }
}

# Read the mode's constraints
# The port budgets in the SDC measure the mean clock arrival of a built tree, which they do
# only once clock_tree_built is set.
step "reading $::env(FLAT_SDC)"
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
if {[catch {logged [list read_sdc $::env(FLAT_SDC)]} result]} {
  record sdc error read FAIL $result
  finish
}
lassign $result - log
set sdc_warnings [warnings $log]
record sdc_warnings $sdc_warnings 0 [expr {$sdc_warnings ? "FAIL" : "PASS"}] $::env(FLAT_SDC)

# Derate the partition memories
# The partition SDC is not read in flat timing, so its memories take the derates that the top
# SDC gives its own typical-only memories.
set early 0.90
set late [dict get {slow 1.14 fast 1.10} $corner]
foreach memory $::env(FLAT_PARTITION_MEMORIES) {
  set cells [get_lib_cells -quiet */$memory]
  if {$cells ne ""} {
    set_timing_derate -early -cell_delay $early $cells
    set_timing_derate -late -cell_delay $late $cells
  }
}
set_propagated_clock [all_clocks]

# Check the annotation
# A driver whose net reaches no other pin or port, such as the spare output of a half adder
# or a clock tree dummy load, has no wire to annotate.
step "checking parasitics"
report_parasitic_annotation -report_unannotated > $out_dir/parasitic_annotation.rpt
set file [open $out_dir/parasitic_annotation.rpt]
set annotation [read $file]
close $file
set counted [regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $annotation - - listed]
incr counted [regexp {Found (\d+) partially unannotated drivers} $annotation - partial]
set unannotated 0
set dangling 0
if {![llength $absent]} {
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set reached 0
    if {$net ne ""} {
      set reached [expr {[llength [get_pins -quiet -of_objects $net]] +
        [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$reached > 0} {
      incr unannotated
    } else {
      incr dangling
    }
  }
}
set status FAIL
if {[llength $absent]} {
  record parasitics missing read FAIL [join $absent]
} elseif {$counted != 2} {
  record parasitics unparsed annotated FAIL $out_dir/parasitic_annotation.rpt
} else {
  set status [expr {$unannotated + $partial + $spef_warnings ? "FAIL" : "PASS"}]
  record parasitics "$unannotated/$partial" 0/0 $status \
    "unannotated/partial drivers, $dangling without loads, $spef_warnings SPEF warnings"
}

# Measure nothing on incomplete parasitics
# Slack and clock figures of a session with missing or unannotated wires are no results, and a
# PASS among them would read as one.
if {$status ne "PASS"} {
  step "parasitics incomplete, slack and clocks not measured"
  finish
}

# Report slack
step "timing paths"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out_dir/hold_paths.rpt
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-6} {
    record ${check}_wns_ps "no paths" ">=0" FAIL
    continue
  }
  record ${check}_wns_ps [ps $worst] ">=0" [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  record ${check}_tns_ps [ps $total] "0" [expr {$total >= 0 ? "PASS" : "FAIL"}]
}

# List the slack of each port
# The hand-off's timing model of the top is compared with these (integration notes).
set file [open $out_dir/port_slack.txt w]
puts $file "# port direction setup_slack_ps hold_slack_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $file "[get_full_name $port] [get_property $port direction] [get_property $port slack_max]\
    [get_property $port slack_min]"
}
close $file

# Count unconstrained endpoints
lassign [logged {check_setup -unconstrained_endpoints}] - log
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $log - unconstrained
record unconstrained $unconstrained 0 [expr {$unconstrained ? "FAIL" : "PASS"}]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock \
  -no_clock -loops -generated_clocks > $out_dir/check_setup.rpt

# Find the clock sinks
# Registers whose output drives a clock, such as clock gates and the divider, belong to the
# tree and are no sinks. A memory counts by the clock pin of its checks.
step "measuring clock arrival"
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {"Reg Clk to Q" "Latch En to Q" setup}} {
      continue
    }
    if {$role ne "setup" && [sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin register]
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [active_edge [lindex [$pin vertices] 0]] ne ""} {
      dict set sinks [get_full_name $pin] [list $pin memory]
    }
  }
}

# Collect the control domain
# The domain is the clock fanout of the bypass mux output, which carries ctl_clk in operation
# and clk in scan shift.
set root [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $::env(FLAT_CONTROL_ROOT)] \
  -filter "direction == output"]
set control {}
record control_root [llength $root] 1 [expr {[llength $root] == 1 ? "PASS" : "FAIL"}] \
  "output pins of $::env(FLAT_CONTROL_ROOT)"
if {[llength $root] == 1} {
  set queue [list $root]
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        set name [get_full_name $next]
        if {[dict exists $control $name] || ![sta::is_clock $next]} {
          continue
        }
        dict set control $name 1
        lappend queue $next
      }
      $edges finish
    }
  }
}

# Leave out the registers that feed the control root
# The divider's toggle register drives the bypass mux, so it belongs to the ctl_clk tree and is
# clocked ahead of the core registers by design. Counted as a clk sink, it alone set the spread.
if {[llength $root] == 1} {
  set feeders {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 1] eq "register"} {
        dict unset sinks $name
        lappend feeders $name
      }
    }
  }
  record control_root_feeders [llength $feeders] 1 [expr {[llength $feeders] == 1 ? "PASS" : "FAIL"}] \
    "registers left out of the sinks: [join $feeders {, }]"
}

# Measure the arrival of the active edge
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] - name mark]
        || $name ne $clock} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

set domains [list clk $::env(FLAT_CORE_LIMIT) ctl_clk $::env(FLAT_CONTROL_LIMIT)]
set latency_file [open $out_dir/clock_arrival.txt w]
puts $latency_file "domain   sink        early     late pin"
dict for {name entry} $sinks {
  lassign $entry pin kind
  set domain [expr {[dict exists $control $name] ? "ctl_clk" : "clk"}]
  set clock $domain
  if {[get_clocks -quiet $clock] eq ""} {
    set clock clk
  }
  set late [arrival $pin $clock max]
  set early [arrival $pin $clock min]
  if {$late eq "" || $early eq ""} {
    dict lappend unclocked $domain $name
    continue
  }
  dict lappend arrivals $domain,$kind $late
  dict lappend midway $domain [expr {($early + $late) / 2}]
  puts $latency_file [format "%-8s %-8s %8.1f %8.1f %s" $domain $kind [expr {$early * 1e12}] \
    [expr {$late * 1e12}] $name]
}
close $latency_file

# Report insertion and skew
foreach check {setup hold} {
  report_clock_skew -$check -digits 1 > $out_dir/clock_skew_$check.rpt
  set file [open $out_dir/clock_skew_$check.rpt]
  set skew_log($check) [read $file]
  close $file
}
report_clock_latency -digits 1 > $out_dir/clock_latency.rpt
set skew_limit $::env(FLAT_SKEW_LIMIT)
set unit [sta::time_sta_ui 1e-12]
foreach {domain limit} $domains {
  set registers [expr {[info exists arrivals] && [dict exists $arrivals $domain,register] ?
    [dict get $arrivals $domain,register] : {}}]
  set memories [expr {[info exists arrivals] && [dict exists $arrivals $domain,memory] ?
    [dict get $arrivals $domain,memory] : {}}]
  set missed [expr {[info exists unclocked] && [dict exists $unclocked $domain] ?
    [llength [dict get $unclocked $domain]] : 0}]
  record ${domain}_unclocked_sinks $missed 0 [expr {$missed ? "FAIL" : "PASS"}]
  set all [concat $registers $memories]
  if {![llength $registers]} {
    record ${domain}_insertion_ps "no sinks" <=$limit FAIL
    record ${domain}_skew_ps "no sinks" <=$skew_limit FAIL
    continue
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set middle [tcl::mathfunc::max {*}[dict get $midway $domain]]
  set status [expr {$high * 1e12 <= $limit ? "PASS" : "FAIL"}]
  record ${domain}_insertion_ps [ps $high] <=$limit $status \
    "late min [ps $low] mean [ps $mean] over [llength $registers] registers,\
    [llength $memories] memories; midway max [ps $middle]"
  set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set clock [expr {[get_clocks -quiet $domain] eq "" ? "clk" : $domain}]
  set reported {}
  foreach check {setup hold} {
    set pattern "Clock $clock\\n(?:.*\\n)*?\\s*(-?\[0-9.\]+) $check skew"
    if {[regexp $pattern $skew_log($check) - value]} {
      lappend reported "$check [format %.1f [expr {$value / $unit}]]"
    }
  }
  record ${domain}_skew_ps [ps $spread] <=$skew_limit \
    [expr {$spread * 1e12 <= $skew_limit ? "PASS" : "FAIL"}] \
    "late arrival spread on $clock; report_clock_skew [join $reported {, }]"
}

finish
