# vrf_top clock tree

source scripts/top/common.tcl

# Read both corners
# Hold is repaired at the fast corner and setup at the slow one in the same session. The SDC
# applies the slow corner's derates to both.
define_corners slow fast
read_corner slow slow clocked/
read_corner fast fast clocked/
read_db $top_build/3_place.odb
read_sdc constraints/vrf_top.func.sdc
set_parasitics
keep_platform_cells
set block [ord::get_db_block]
set stage_start [clock seconds]

# Estimate clock wires on M6
# Every clock net above the last buffer level is routed on M6 and M7.
set_wire_rc -clock -layer M6

# Take the macro and bypass pins off the clock net
# The tree builder would give the partitions and memories a tree of their own. The partitions
# get a hand-built branch from the root, and the memories and the bypass input of the control
# clock mux are joined to the register tree once it is built.
set clock_net [$block findNet clk]
set partition_pins {}
set memory_pins {}
set bypass_pin ""
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "vrf_simd"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } elseif {[string match AO22* [$master getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    set bypass_pin $iterm
  } else {
    continue
  }
  $iterm disconnect
}
if {[llength $partition_pins] != 4 || [llength $memory_pins] != 4 || $bypass_pin eq ""} {
  error "cts: expected 4 partition, 4 memory and 1 bypass clock pins on clk"
}
puts "cts: [llength $partition_pins] partition, [llength $memory_pins] memory and 1 bypass pins taken off clk"

# Place a clock buffer that drives a new net of its own name
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "cts: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Trunk buffers
# The trunk takes the strongest buffer of the fast flavour, one stage every 120 um of M6. At
# 170 um the slew at the next buffer was 80 ps, over the clock limit of 60 ps, and the tree
# builder's wire repair put a BUFx16f into each span.
set trunk_buffer BUFx24_ASAP7_75t_$clock_flavour
set group_buffer BUFx16f_ASAP7_75t_$clock_flavour

# Run a clock wire from one point to another with a repeater every pitch
proc repeat_line {name x0 y0 x1 y1 input} {
  global trunk_buffer
  set pitch 120.0
  set steps [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $pitch)))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer ${name}_$step $trunk_buffer $x $y $net]
  }
  return $net
}

# Find the root, the strip hubs and the clock port
# The root stands where the channels cross. Each strip hub stands in its strip, level with the
# root.
proc bbox_um {object} {
  set box [$object getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [bbox_um [$block findInst u_simd0]] west_x0 north_y0 west_x1
lassign [bbox_um [$block findInst u_simd1]] east_x0 - east_x1
lassign [bbox_um [$block findInst u_simd2]] - - - south_y1
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set root_x [expr {($west_x1 + $east_x0) / 2}]
set root_y [expr {($south_y1 + $north_y0) / 2}]
set hub_x(west) [expr {($core_x0 + $west_x0) / 2}]
set hub_x(east) [expr {($east_x1 + $core_x1) / 2}]
lassign [bbox_um [lindex [[$block findBTerm clk] getBPins] 0]] port_x0 port_y0 port_x1 port_y1
set port_x [expr {($port_x0 + $port_x1) / 2}]
set port_y [expr {($port_y0 + $port_y1) / 2}]
puts [format "cts: root at %.1f %.1f, hubs at x %.1f and %.1f" $root_x $root_y $hub_x(west) $hub_x(east)]

# Sort the register sinks into groups
# Registers and clock gates go to the hub of their half of the die. The divider's toggle register
# gets a group of its own, since its delay also moves the control domain's clock.
# The toggle register has QN only, so the mux sees it through an inverter.
set pin [[$bypass_pin getInst] findITerm B1]
while {1} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set divider_flop [$iterm getInst] }
  }
  if {[[$divider_flop getMaster] isSequential]} break
  set pin [$divider_flop findITerm A]
}
puts "cts: divider register [$divider_flop getName]"

# Strengthen the divider's inverter
# The control domain comes after the toggle register's clock by its clock-to-output, the
# inverter, the clock mux and the control tree. The synthesized INVx1 took 97 ps of that at the
# slow corner.
set pin [[$bypass_pin getInst] findITerm B1]
while {1} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {[[$driver getMaster] isSequential]} break
  if {[regexp {^INVx[0-9p]+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] - flavour]} {
    $driver swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_$flavour]
    puts "cts: [$driver getName] in the divider path is now INVx4"
  }
  set pin [$driver findITerm A]
}

array unset group_pins
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [bbox_um $inst] x
  set side [expr {$x < $root_x ? "west" : "east"}]
  if {$inst eq $divider_flop} {
    set group divider
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set group ${side}_gates
  } else {
    set group ${side}_free
  }
  lappend group_pins($group) $iterm
  $iterm disconnect
}
foreach group [lsort [array names group_pins]] {
  puts "cts: group $group, [llength $group_pins($group)] clock pins"
}

# Run the trunk from the port to the root
# The port's driver is weak, so the first buffer stands next to the port. Two buffers stand at
# the root, one for the partitions and one for the strips, so that the partitions' arms carry no
# other load.
set port_x [expr {$port_x + 5.0}]
set trunk [clock_buffer clk_port $trunk_buffer $port_x $port_y $clock_net]
set trunk [repeat_line clk_trunk $port_x $port_y $root_x $root_y $trunk]
set root_net [clock_buffer clk_root $trunk_buffer $root_x $root_y $trunk]
set strip_root_net [clock_buffer clk_strip_root $trunk_buffer $root_x $root_y $trunk]

# Branch from the root to the partitions
# One arm runs along the middle channel to each column of partitions, where one buffer drives
# the clk pins of the two partitions that face each other across the channel. Without that
# buffer the arm would reach block pins only, and both parasitics estimation and the router
# would take it for a signal net.
foreach side {west east} {
  set column_pins {}
  foreach iterm $partition_pins {
    lassign [bbox_um $iterm] x0
    if {($x0 < $root_x) == ($side eq "west")} { lappend column_pins $iterm }
  }
  lassign [bbox_um [lindex $column_pins 0]] x0 - x1
  set column_x [expr {($x0 + $x1) / 2}]
  set arm [repeat_line clk_arm_$side $root_x $root_y $column_x $root_y $root_net]
  set column_net [clock_buffer clk_column_$side $trunk_buffer $column_x $root_y $arm]
  foreach iterm $column_pins { $iterm connect $column_net }
}

# Branch from the root to the strip hubs and the group roots
# Each strip line ends at its hub, where it drives the group roots of that side. Each group root
# drives its group's pins, and the tree builder grows the group's tree from it.
foreach side {west east} {
  set line($side) [repeat_line clk_strip_$side $root_x $root_y $hub_x($side) $root_y $strip_root_net]
}
set tree_nets {}
foreach group [lsort [array names group_pins]] {
  set side [expr {$group eq "divider" ? "west" : [lindex [split $group _] 0]}]
  set net [clock_buffer clk_$group $group_buffer $hub_x($side) $root_y $line($side)]
  foreach iterm $group_pins($group) { $iterm connect $net }
  lappend tree_nets clk_$group
}

# List the nets behind the clock gates and the control clock root
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[[$bypass_pin getInst] findITerm Y] getNet] getName]
puts "cts: trees for [llength $tree_nets] nets"

# List the trunk nets
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_(port|root|strip_root|trunk_\d+|arm_\w+_\d+|column_\w+|strip_(west|east)_\d+)$} [$net getName]]} {
    lappend trunk_nets $net
  }
}

# Build the group trees
# The trees take the fast flavour's buffers too. In LVT the deepest gated tree came 45 ps after
# the others, more than the delay buffers can take from the rest of the insertion. The flavour
# is freed for the tree builder only.
set buffers [lmap size {4 8 12 16f} {string cat BUFx${size}_ASAP7_75t_ $clock_flavour}]
unset_dont_use $buffers
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $group_buffer -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -repair_clock_nets
set_dont_use $buffers

# Count the wire repair's buffers in the trunk
set repaired 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(wire|load_slew)\d+$} [[$iterm getInst] getName]]} { incr repaired }
  }
}
puts "cts: $repaired wire repair buffers in the trunk"
puts "cts: trees built after [expr {[clock seconds] - $stage_start}] s"

# Move stray registers to the nearest leaf of their own tree
# The tree builder's clusters take a few registers 100 to 200 um from their leaf buffer, and the
# repair of long clock wires then puts one or two buffers ahead of them, up to 130 ps late. Every
# register behind such a buffer, or more than 40 um from its leaf, is moved to the nearest leaf
# buffer of the same tree. The buffers left without a load are removed, leaf buffers too: top
# run 20 kept two leaf buffers that drove nothing, whose nets had no wire.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] - tree]} { dict lappend leaves $tree $inst }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set leaf $driver
  set repaired 0
  while {[regexp {^(wire|load_slew)\d+$} [$leaf getName]]} {
    set repaired 1
    set leaf ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq ""} break
    set driver $leaf
  }
  if {$leaf eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] - tree]} continue
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {!$repaired && abs($x - $leaf_x) + abs($y - $leaf_y) <= [ord::microns_to_dbu 40.0]} continue
    set best ""
    set best_distance 1e18
    foreach candidate [dict get $leaves $tree] {
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|load_slew)\d+$|^clkbuf_leaf_\d+_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set changed 1
  }
}
puts "cts: $moved stray registers moved to the nearest leaf, $removed clock repair buffers removed"

# Join each memory clock pin to the nearest leaf of the west tree
# A leaf buffer of the west group drives registers and reaches the port through buffers only,
# so the memories are clocked with the registers around them and never behind a clock gate.
set leaf_drivers [dict create]
foreach iterm $group_pins(west_free) {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaf_drivers [$driver getInst] 1
    }
  }
}
foreach pin $memory_pins {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best_distance 1e18
  foreach driver [dict keys $leaf_drivers] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  $pin connect [[$best findITerm Y] getNet]
  puts [format "cts: %s/clk joined to %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Join the bypass input to the divider's clock
# In scan test the control domain is then clocked from the same net as the toggle register.
$bypass_pin connect [[$divider_flop findITerm CLK] getNet]

# Measure the latest rising clock arrival at a pin at the slow corner, in ps
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] - corner clock]} continue
    if {$corner ne "slow"} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$arrival eq "" || $time > $arrival} { set arrival $time }
  }
  $paths finish
  return $arrival
}

# Sort the clock pins of the timing graph by group
# Registers under a clock gate count for the group of their gate.
proc clock_pins {} {
  global block group_pins divider_flop root_x partition_pins memory_pins
  set free [dict create]
  foreach group {west_free east_free} {
    foreach iterm $group_pins($group) { dict set free [[$iterm getInst] getName] $group }
  }
  set pins [dict create]
  sta::worst_slack_cmd max
  foreach group {partitions memories} iterms [list $partition_pins $memory_pins] {
    foreach iterm $iterms {
      dict lappend pins $group [rise_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set control [dict create]
  foreach clock {ctl_clk clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      } elseif {$inst eq $divider_flop} {
        set group divider
      } elseif {$clock eq "ctl_clk"} {
        dict set control $inst 1
        set group control
      } elseif {[dict exists $control $inst]} {
        continue
      } elseif {[dict exists $free [$inst getName]]} {
        set group [dict get $free [$inst getName]]
      } elseif {[dict exists $::gate_of [$inst getName]]} {
        set group [dict get $::gate_of [$inst getName]]
      } else {
        lassign [bbox_um $inst] x
        set group [expr {$x < $root_x ? "west" : "east"}]_gates
      }
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} { dict lappend pins $group $arrival }
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock input of a group's root
# A gate group is delayed ahead of its clock gate, every other group ahead of its root buffer.
proc group_input {group} {
  global block
  if {[dict exists $::gate_inst $group]} {
    return [[$block findInst [dict get $::gate_inst $group]] findITerm CLK]
  }
  return [[$block findInst clk_$group] findITerm A]
}

# Give a group's root one delay buffer more or less
proc add_delay {group} {
  global block
  set input [group_input $group]
  set net [$input getNet]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_${group}_delay_*]]
  lassign [[$input getInst] getLocation] x y
  $input disconnect
  $input connect [clock_buffer clk_${group}_delay_$count BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $net]
}

proc remove_delay {group} {
  global block
  set input [group_input $group]
  set net [$input getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {![string match clk_${group}_delay_* [$driver getName]]} { return 0 }
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $input connect $upstream
  return 1
}

# Report the clock arrival of every group
proc report_groups {stage} {
  global partition_insertion
  set pins [clock_pins]
  dict for {group arrivals} $pins {
    set arrivals [lsort -real $arrivals]
    puts [format "%s: clock %-10s %5d pins, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $stage $group \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set partitions [lsort -real [dict get $pins partitions]]
  # Leave the toggle register out of the clk skew
  # It is clocked ahead of the other registers for the control domain.
  set registers {}
  dict for {group arrivals} $pins {
    if {$group ni {partitions memories control divider}} { lappend registers {*}$arrivals }
  }
  set registers [lsort -real $registers]
  set flops_early [expr {[lindex $partitions 0] + $partition_insertion}]
  set flops_late [expr {[lindex $partitions end] + $partition_insertion}]
  set early [expr {min([lindex $registers 0], $flops_early)}]
  set late [expr {max([lindex $registers end], $flops_late)}]
  puts [format "%s: clk insertion %.1f ps at the top registers, %.1f ps at the partition registers, skew %.1f ps across the levels" \
    $stage [lindex $registers end] $flops_late [expr {$late - $early}]]
  set control [lsort -real [dict get $pins control]]
  puts [format "%s: ctl_clk insertion %.1f ps, skew %.1f ps, toggle register at %.1f ps" $stage [lindex $control end] \
    [expr {[lindex $control end] - [lindex $control 0]}] [lindex [dict get $pins divider] 0]]
  return $pins
}

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the groups against the partitions
# The slow view gives the mean clock arrival at the partition's registers after its clk pin,
# from its built tree or from the planned insertion. Each group's mean arrival is brought to
# that of the partition registers by delay buffers ahead of the group root. The divider's group
# is timed to the control domain instead (below). Each round adds the buffers that the last
# round's delay per buffer asks for.
set file [open $views_dir/clocked/vrf_simd_slow.insertion]
set partition_insertion [string trim [read $file]]
close $file
puts "cts: partition registers $partition_insertion ps after the clk pin"
# Give every clock gate a group of its own
# The gates' trees differ in depth by up to 45 ps, which one group for all of them leaves as skew.
set gate_inst [dict create]
set gate_of [dict create]
set gates [lsort [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
foreach name $gates index [lsearch -all $gates *] {
  dict set gate_inst gate_$index $name
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        dict set gate_of [$inst getName] gate_$index
      }
    }
  }
  puts "cts: group gate_$index is $name"
}
set groups [concat {west_free east_free divider} [dict keys $gate_inst]]

# Clock the divider early
# The toggle register reads only the divider's stop register and itself, so it is no port
# register and is not balanced. Its group is delayed only until the latest control register is
# 650 ps after the clk port at the slow corner, 50 ps under the ctl_clk insertion target. Routed
# and extracted, top run 20 gave that insertion 55 ps more than its tree stage did.
set control_insertion 650.0
set step [dict create]
foreach group $groups { dict set step $group 25.0 }
dict set step root 15.0
for {set round 1} {$round <= 4} {incr round} {
  set added [dict create]
  set pins [report_groups "cts round $round"]
  set target [expr {[mean [dict get $pins partitions]] + $partition_insertion}]
  set changed 0

  # Delay the partitions when a group of top registers cannot come down to them
  # A group that holds no delay buffer is as early as it can be. The partitions' arms are
  # delayed ahead of the root buffer, one buffer at a time, until the latest of those groups is
  # less than half a buffer behind them.
  set added_root 0
  while {$added_root < 12} {
    set late 0.0
    foreach group [lsearch -all -inline -not $groups divider] {
      if {![dict exists $pins $group]} continue
      set driver [lindex [lmap iterm [[[group_input $group] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {[string match clk_${group}_delay_* [$driver getName]]} continue
      set late [expr {max($late, [mean [dict get $pins $group]] - $target)}]
    }
    if {$late <= [dict get $step root] / 2} break
    set before [mean [dict get $pins partitions]]
    add_delay root
    incr added_root
    estimate_parasitics -placement
    set pins [clock_pins]
    dict set step root [expr {max(2.0, [mean [dict get $pins partitions]] - $before)}]
    set target [expr {[mean [dict get $pins partitions]] + $partition_insertion}]
    set changed 1
    puts [format "cts: partitions %.1f ps early, one delay buffer more" $late]
  }
  foreach group $groups {
    if {![dict exists $pins $group]} continue
    if {$group eq "divider"} {
      set gap [expr {$control_insertion - [tcl::mathfunc::max {*}[dict get $pins control]]}]
    } else {
      set gap [expr {$target - [mean [dict get $pins $group]]}]
    }
    dict set last_mean $group [mean [dict get $pins $group]]
    set count [expr {int(round($gap / [dict get $step $group]))}]
    for {set index 0} {$index < $count} {incr index} { add_delay $group }
    for {set index 0} {$index > $count} {incr index -1} { if {![remove_delay $group]} break }
    dict set added $group $count
    if {$count != 0} { set changed 1 }
    puts [format "cts: %s %.1f ps from the target, %+d delay buffers" $group $gap $count]
  }
  if {!$changed} break
  estimate_parasitics -placement
  set pins [clock_pins]
  foreach group [dict keys $added] {
    set count [dict get $added $group]
    if {$count == 0} continue
    set moved [expr {([mean [dict get $pins $group]] - [dict get $last_mean $group]) / $count}]
    if {$moved > 2.0} { dict set step $group $moved }
  }
}
detailed_placement
estimate_parasitics -placement
report_groups "cts tree"
write_db $top_build/4_1_tree.odb

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which is only known now.
set ::clock_tree_built 1
read_sdc constraints/vrf_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
puts "cts: before repair, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Keep repair off the carry outputs of the adder cells
# The kit's FAx1 and HAxp5 time SN from their own CON output, and a repair buffer on a CON net
# stops the resizer (ODB-1200).
set carries 0
foreach inst [$block getInsts] {
  if {![regexp {^(FAx1|HAxp5)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CON] getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  incr carries
}
puts "cts: $carries adder carry nets kept from repair"

# Keep repair off the divider's clock path
# The toggle register's output is data to itself and the clock of the control domain. A hold
# buffer there delays the whole control domain. A scan input on these nets is moved behind a
# buffer of its own, so that hold repair can still reach the chain.
set pin [[$bypass_pin getInst] findITerm B1]
while {[$pin getInst] ne $divider_flop} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    set scan_net [clock_buffer [$net getName]_scan BUFx2_ASAP7_75t_L [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $net]
    $scan_net setSigType SIGNAL
    $iterm connect $scan_net
    puts "cts: [[$iterm getInst] getName]/SI moved behind a buffer"
  }
  foreach bterm [$net getBTerms] {
    lassign [[$pin getInst] getLocation] x y
    $bterm disconnect
    set scan_net [clock_buffer [$net getName]_scan BUFx2_ASAP7_75t_L [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $net]
    $scan_net setSigType SIGNAL
    $bterm connect $scan_net
    puts "cts: port [$bterm getName] moved behind a buffer"
  }
  $net setDoNotTouch 1
  set pin [expr {$driver eq $divider_flop ? [$driver findITerm CLK] : [$driver findITerm A]}]
  puts "cts: [$net getName] kept from repair"
}

# Repair hold on the func and shift paths
# scan_en is freed, so that the scan paths from each QN to the next SI get hold repair too.
# test_mode stays held, so that the control domain keeps its divided clock. With the partition's
# routed insertion of 443 ps, most port inputs miss hold at the fast corner, and the repair can
# reach its buffer limit (RSZ-0060). The buffers placed up to then are kept, and the stage goes
# on to setup repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Keep hold repair off the crossings between clk and ctl_clk
# With both corners in one session, the divided control clock gets the slow corner's latency up
# to the divider at the fast corner too. Repair then padded these paths for misses that the fast
# corner alone does not show, and at global route the pads made setup into the error counters
# miss by 374 ps. The exceptions stay in this session, whose closing slack leaves these paths
# out. The routing stage reads the constraints afresh and times them again.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  puts "cts: hold repair stopped at its buffer limit"
}
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the worst endpoints
repair_timing -setup -setup_margin 10 -repair_tns 0 -skip_last_gasp -max_passes 3
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_groups "cts"
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "cts: done after [expr {[clock seconds] - $stage_start}] s"
write_db $top_build/4_cts.odb
puts "cts: wrote $top_build/4_cts.odb"
