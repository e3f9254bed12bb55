# vrf_top global routing

source scripts/top/common.tcl

# Read both corners
define_corners slow fast
read_corner slow slow clocked/
read_corner fast fast clocked/
read_db $top_build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/vrf_top.func.sdc
set_parasitics
set_propagated_clock [all_clocks]
keep_platform_cells
set block [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports
set stage_start [clock seconds]

# Find the divider's toggle register
# It reads only the divider's stop register and drives the control clock, so it is reported apart.
# It has QN only, so the bypass mux sees it through an inverter.
set pin [[$block findInst u_clock_divider.u_clock_mux] findITerm B1]
while {1} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set divider_flop [$iterm getInst] }
  }
  if {[[$divider_flop getMaster] isSequential]} break
  set pin [$divider_flop findITerm A]
}

# Report the clock arrival at the registers of each clock
# Arrivals are the latest rising edges at the slow corner. Memories and partitions are reported
# at their clock pins.
proc report_clocks {stage} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set kind [expr {[$master getName] eq "vrf_simd" ? "partitions" : [$master isBlock] ? "memories" : "registers"}]
    if {$inst eq $::divider_flop} { set kind "toggle" }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] - clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $clock $time] }
    }
    $paths finish
    if {$latest ne ""} { dict lappend arrivals "[lindex $latest 0] $kind" [lindex $latest 1] }
  }
  dict for {key times} $arrivals {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "%s: %-20s %5d pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $stage $key \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# Report the elapsed time and the session's peak memory
proc report_progress {stage} {
  set file [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $file] - peak
  close $file
  puts [format "route: %s after %d s, peak memory %.1f GB" $stage [expr {[clock seconds] - $::stage_start}] \
    [expr {$peak / 1048576.0}]]
}

# Report the worst and total slack of both sides
proc report_slack {stage} {
  foreach side {max min} name {setup hold} {
    puts [format "%s: %s worst %.1f ps, total %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}

# Sort the clock nets into upper and leaf levels
# A leaf net reaches a register, clock gate, memory or partition clock pin. Every other clock
# net lies above the last buffer level and is held to M6 and M7.
set upper_nets {}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|AO22)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    lappend leaf_nets $net
  } else {
    lappend upper_nets $net
  }
}
puts "route: [llength $upper_nets] upper and [llength $leaf_nets] leaf clock nets"

# Mark the leaf nets as signals for global routing
# Global routing gives every clock net the clock layers, so the leaf nets run as signals there
# and are marked back before repair and detailed routing.
proc mark_leaf_nets {type} {
  foreach net $::leaf_nets {
    $net setSigType $type
  }
}

# Take the tree's non-default rules off
# Global routing dropped them one net at a time to ease congestion, and began its congestion
# iterations again after each drop, three rounds of ten in 45 minutes without an end.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Route globally
# Signals start at M2, the platform's lowest routing layer, since M1 holds the cell pins and
# rails. M8 and M9 carry the supply only. Congestion is allowed, so that routing always ends and
# the overflow shows in the congestion report, written every second iteration to show progress.
# Each congestion iteration takes one to two minutes here, so they are held to ten and the
# detailed router takes what overflow is left.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep the vertical layers' derating low
# The link stage's buses and the store multiplexers of both rows need nearly every vertical
# track of M3, M5 and M7 in the middle of the east strip. On a placement before repair, with M3
# derated by 0.25, M5 by 0.15 and M7 by 0.10, the first pass overflowed 77,000 times and four
# congestion iterations left 11,000. With 0.10, 0.05 and 0.05 they left 2,600.
foreach {layer adjustment} {M2 0.30 M3 0.10 M4 0.20 M5 0.05 M6 0.15 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
mark_leaf_nets SIGNAL
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/5_congestion.rpt -congestion_report_iter_step 2
mark_leaf_nets CLOCK
report_progress "global route"
estimate_parasitics -global_routing
report_clocks "global route"
report_slack "global route"

# Report the worst paths of each corner
# The session holds both corners, so each corner's paths are written apart.
foreach corner {slow fast} {
  foreach side {max min} name {setup hold} {
    report_checks -path_delay $side -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      > $reports/5_1_${name}_$corner.txt
  }
}
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# Write the global route
# Repair on the global route is left for a later stage while the global route overflows, since
# the parasitics of detoured nets mean little.
write_db $top_build/5_1_global_route.odb
report_progress "global route written"
