# Pin placement

set tech [[ord::get_db] getTech]
set pin_depth 0.096
set pin_width 0.024

# Put a pin on the die edge at a track of its layer
proc put_pin {name layer x y} {
  global pin_depth pin_width
  if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL"} { error "pins: no layer $layer" }
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set size [list $pin_depth $pin_width]
  } else {
    set size [list $pin_width $pin_depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Align the ALU ports with the partitions' own pins
# A port whose net reaches a partition pin on the partition's outer edge is placed straight
# above it on the die edge, on the same layer.
array unset placed
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "vrf_simd"} continue
    set box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "R0"}]
    set edge_y [expr {$north ? [$inst_box yMax] : [$inst_box yMin]}]
    if {abs(($north ? [$box yMax] : [$box yMin]) - $edge_y) > 1} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    put_pin [$bterm getName] [$layer getName] $x [expr {$north ? $die_height : 0}]
    set placed([$bterm getName]) 1
    break
  }
}
puts "pins: [array size placed] ALU ports aligned with the partitions"

# Place a group of ports on the west or east edge, one every pitch from y on
proc put_group {patterns edge y direction {pitch 0.192}} {
  global die_width placed block
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![info exists placed($name)]} { set placed($name) 1; lappend names $name }
    }
  }
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  foreach name [lsort -dictionary $names] {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    put_pin $name M4 $x $track
    set y [expr {$y + ($direction eq "up" ? $pitch : -$pitch)}]
  }
  return $y
}

# Memory spans on the west edge
set spans {}
foreach name $memories {
  set box [[$block findInst $name] getBBox]
  lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set north_pair [list [lindex $spans 1 0] [lindex $spans 0 1]]
set south_pair [list [lindex $spans 3 0] [lindex $spans 2 1]]

# Place the issue ports beside their memories, on the side of the middle
put_group {iss0_*} west [expr {[lindex $north_pair 0] - 2}] down
put_group {iss1_*} west [expr {[lindex $north_pair 0] - 28}] down
put_group {iss2_*} west [expr {[lindex $south_pair 1] + 2}] up
put_group {iss3_*} west [expr {[lindex $south_pair 1] + 28}] up

# Place the clock at the middle of the west edge, the control ports around it
# From there the clock runs along the middle channel to the root at the die centre.
set middle [expr {$die_height / 2}]
put_group {clk} west $middle up
put_group {rst_n ctl_rst_n ctl_phase test_mode scan_en} west [expr {$middle + 1}] up
put_group {sclr_*} west [expr {$middle + 4}] up
put_group {axi_*} west [expr {$middle - 2}] down

# Give the east strip its own chain ports
# The top's own chains take the flops of the half of the die where their ports stand. The link
# stage's flops fill chains of at most 500 flops on the east edge, between the two links, and
# the other top chains keep their ports on the west edge.
set east_chains [expr {min(11, int(ceil($link_flops / 500.0)))}]
set east_scan_in {}
set east_scan_out {}
for {set chain [expr {172 - $east_chains}]} {$chain < 172} {incr chain} {
  lappend east_scan_in "scan_in\\\[$chain\\\]"
  lappend east_scan_out "scan_out\\\[$chain\\\]"
}
put_group $east_scan_in east [expr {$middle + 2}] up 0.096
put_group $east_scan_out east [expr {$middle - 2}] down 0.096
puts "pins: [llength $east_scan_in] top scan chains on the east edge"
put_group {scan_in*} west [expr {$middle + 22}] up 0.096
put_group {scan_out*} west [expr {$middle - 28}] down 0.096

# Place the links on the east edge, memory link north, LDS link south
put_group {mem_*} east [expr {$die_height - $edge_margin - 10}] down 0.192
put_group {lds_*} east [expr {$edge_margin + 10}] up 0.192

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![info exists placed([$bterm getName])]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: not placed: [lrange $unplaced 0 20]" }
puts "pins: [array size placed] ports placed"
