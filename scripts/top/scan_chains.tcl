# Scan chain stitching

# Follow a net back through buffers to a tie cell
# Returns the buffers and the tie cell that drive the net, or nothing for any other driver.
proc tied_low {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend chain $inst
    if {[string match TIELO* $master]} { return $chain }
    if {![string match BUF* $master]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Find the free chain ports
# The RTL connects the partitions' chains, and leaves the top's own scan_in bits without a load
# and its scan_out bits tied low, through a synthesis buffer.
set block [ord::get_db_block]
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend chain_inputs $name
  }
  if {[string match {scan_out\[*\]} $name] && $net ne "NULL" && [llength [tied_low $net]]} {
    lappend chain_outputs $name
  }
}
set chain_inputs [lsort -dictionary $chain_inputs]
set chain_outputs [lsort -dictionary $chain_outputs]
set chains [expr {min([llength $chain_inputs], [llength $chain_outputs])}]
if {$chains == 0} { error "scan_chains: no free scan ports" }

# Order the scan flops by location
# Flops are taken in columns 20 um wide, up one column and down the next (lsort is stable).
# Each chain takes flops from the half of the die where its ports stand, and the flops of a half
# are cut into equal chains.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
proc port_side {name} {
  global block die_centre
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {[$box xMin] < $die_centre ? "west" : "east"}]
}
array set side_flops {west {} east {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set column [expr {int([ord::dbu_to_microns $x] / 20.0)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend side_flops([expr {$x < $die_centre ? "west" : "east"}]) [list $column $key $inst]
}
array set side_chains {west {} east {}}
for {set chain 0} {$chain < $chains} {incr chain} {
  set side [port_side [lindex $chain_inputs $chain]]
  if {[port_side [lindex $chain_outputs $chain]] ne $side} {
    error "scan_chains: [lindex $chain_inputs $chain] and [lindex $chain_outputs $chain] stand on different edges"
  }
  lappend side_chains($side) $chain
}
foreach side {west east} {
  set count [llength $side_chains($side)]
  if {$count == 0 && [llength $side_flops($side)] > 0} { error "scan_chains: no chain ports on the $side edge" }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $side_flops($side)]]
  set length [expr {int(ceil([llength $ordered] / double(max($count, 1))))}]
  puts "scan_chains: [llength $ordered] flops in the $side half, $count chains of up to $length"
  foreach chain $side_chains($side) index [lsearch -all $side_chains($side) *] {
    set chain_members($chain) [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  }
}

# Connect each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
  set members $chain_members($chain)
  set input [$block findBTerm [lindex $chain_inputs $chain]]
  if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block [$input getName]] }
  set previous [$input getNet]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move the port from its tie cell to the last flop
  set output [$block findBTerm [lindex $chain_outputs $chain]]
  set old_net [$output getNet]
  set drivers [tied_low $old_net]
  $output disconnect
  $output connect $previous
  foreach inst $drivers {
    set pin [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "Y"}]
    set out_net [[$inst findITerm $pin] getNet]
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$out_net getBTerms]] > 0} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  puts "scan_chains: [$input getName] to [$output getName], [llength $members] flops"
}

# Gate every scan output with test_mode
# In operation test_mode is low, so each scan output is held low instead of carrying the last
# flop of its chain, whose output delay mode func could not meet across the die. The gate and
# the port's own buffer stand beside the port, and placement legalizes them. buffer_ports leaves
# these outputs alone, since test_mode holds them constant in the constraints.
set test_mode_net [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gated 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name - index]} continue
  set chain_net [$bterm getNet]
  $bterm disconnect
  if {[$chain_net getName] eq $name} {
    $chain_net rename scan_out_chain_$index
  }

  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net

  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 3.0]
  set gate_width [$gate_master getWidth]
  set buffer_width [$buffer_master getWidth]
  if {[$box xMin] < $die_centre} {
    set buffer_x [expr {[$box xMax] + $inset}]
    set gate_x [expr {$buffer_x + $buffer_width}]
  } else {
    set buffer_x [expr {[$box xMin] - $inset - $buffer_width}]
    set gate_x [expr {$buffer_x - $gate_width}]
  }
  $buffer setLocation $buffer_x [$box yMin]
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x [$box yMin]
  $gate setPlacementStatus PLACED
  incr gated
}
puts "scan_chains: $gated scan outputs gated with test_mode and buffered"
