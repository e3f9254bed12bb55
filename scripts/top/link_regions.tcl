# Link stage halves

set block [ord::get_db_block]

# Find the row of the partition pin behind a net
# Buffers are followed back to the driver. A net that a partition does not drive has no row.
proc net_row {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "vrf_simd"} {
      return [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the link whose store register an output reaches
# Returns 0 or 1 for the memory or LDS link, or nothing.
proc store_link {net} {
  set nets [list $net]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^u_link\.tail_word\\?\[(\d+)\\?\]} [$inst getName] - bit]} { return [expr {$bit >= 540}] }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Regroup the store multiplexers by row
# Synthesis builds each bit of a store multiplexer from an AO22 of SIMD 1 and 2 feeding the C
# input of an AO221 with SIMD 0 and 3, so both cells take one input from each row, and 2,160
# nets cross the middle of the east strip. The SIMD 1 and SIMD 3 terms are swapped, which keeps
# the function. The AO221 then takes the two terms of its link's row and the AO22 those of the
# other row, so only the AO22's output crosses.
set swapped 0
set row_feed [dict create]
foreach inst [$block getInsts] {
  if {![string match AO221x* [[$inst getMaster] getName]]} continue
  set link [store_link [[$inst findITerm Y] getNet]]
  if {$link eq ""} continue
  set feed ""
  set net [[$inst findITerm C] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    if {[string match AO22x* [[$driver getMaster] getName]]} { set feed $driver; break }
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$feed eq ""} continue

  # List the four terms with the row of their data
  set terms {}
  foreach cell [list $inst $feed] {
    foreach pair {{A1 A2} {B1 B2}} {
      set row ""
      foreach pin $pair {
        set data_row [net_row [[$cell findITerm $pin] getNet]]
        if {$data_row ne ""} { set row $data_row }
      }
      lappend terms [list $cell $pair $row]
    }
  }
  set home [expr {$link == 0 ? "north" : "south"}]
  set rows [lmap term $terms {lindex $term 2}]
  if {[llength [lsearch -all $rows north]] != 2 || [llength [lsearch -all $rows south]] != 2} continue

  # Swap a stray term of the AO221 with a home term of the AO22
  set outer_stray [lsearch -inline -all -index 2 [lrange $terms 0 1] [expr {$home eq "north" ? "south" : "north"}]]
  set inner_home [lsearch -inline -all -index 2 [lrange $terms 2 3] $home]
  foreach stray $outer_stray other $inner_home {
    lassign $stray cell_a pins_a
    lassign $other cell_b pins_b
    set nets_a [lmap pin $pins_a {[$cell_a findITerm $pin] getNet}]
    set nets_b [lmap pin $pins_b {[$cell_b findITerm $pin] getNet}]
    foreach pin $pins_a net $nets_b {
      [$cell_a findITerm $pin] disconnect
      [$cell_a findITerm $pin] connect $net
    }
    foreach pin $pins_b net $nets_a {
      [$cell_b findITerm $pin] disconnect
      [$cell_b findITerm $pin] connect $net
    }
  }
  dict set row_feed [$feed getName] [expr {$home eq "north" ? "south" : "north"}]
  incr swapped
}
puts "link_regions: $swapped store multiplexer bits regrouped by row"

# Sort the link stage's registers by half and path
# The memory link and the north row's return bus take the north half, the LDS link and the
# south row's bus the south half. Within each half the store path and the return path take a
# column each. Arbitration, ready and reset logic stays in neither half.
set half [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set side ""
  if {[regexp {^u_link\.(held_word|tail_word|bus_data|bus_mask|bus_reg|bus_quarter|bus_simd)\\?\[(\d+)\\?\]} $name - field bit]} {
    set width [dict get {held_word 539 tail_word 540 bus_data 512 bus_mask 16 bus_reg 7 bus_quarter 2 bus_simd 2} $field]
    set path [expr {$field eq "tail_word" ? "store" : "return"}]
    set side [expr {$bit < $width ? "north" : "south"}]_$path
  } elseif {[regexp {^u_link\.mem_st_} $name]} {
    set side north_store
  } elseif {[regexp {^u_link\.lds_st_} $name]} {
    set side south_store
  } elseif {[regexp {^u_link\.g_(return|row|store)\\?\[(\d)\\?\]\..*u_icg$} $name - unit index]} {
    set side [expr {$index == 0 ? "north" : "south"}]_[expr {$unit eq "store" ? "store" : "return"}]
  }
  if {$side ne ""} { dict set half $name $side }
}
dict for {name side} $row_feed { dict set half $name ${side}_store }

# Add the logic that serves only one half
# A cell joins a half when every load of its output is in that half, or every driver of its
# inputs. Clock nets and the scan enable are not followed.
proc cell_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]] > 0} { return "" }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
  }
  return $loads
}
proc cell_drivers {inst} {
  set drivers {}
  foreach input [$inst getITerms] {
    if {[$input isOutputSignal] || ![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "SIGNAL"} continue
    if {[llength [[$input getNet] getBTerms]] > 0} { return "" }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
  }
  return $drivers
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} continue
  lappend logic $inst
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $logic {
    if {[dict exists $half [$inst getName]]} continue
    foreach neighbours [list [cell_loads $inst] [cell_drivers $inst]] {
      if {[llength $neighbours] == 0} continue
      set sides [lsort -unique [lmap other $neighbours {
        expr {[dict exists $half [$other getName]] ? [dict get $half [$other getName]] : "none"}
      }]]
      if {[llength $sides] == 1 && $sides ne "none"} {
        dict set half [$inst getName] $sides
        set changed 1
        break
      }
    }
  }
}
set counts [dict create]
dict for {name side} $half { dict incr counts $side }
dict for {side count} $counts {
  puts "link_regions: $count cells in the [string map {_ " "} $side] path"
}

# Fence each half and path in the east strip
# Each half takes its strip from the die's middle to its edge, less half of a band at the
# middle, which keeps the shared arbitration and ready logic between the halves. The store path
# takes the west column of its half, beside the partitions' store pins, and the return path the
# east column, beside the links' return ports. In one fence a half, the cells of both paths
# gathered within 15 um of the partitions and the crossings of the middle overflowed there.
# The fences only guide global placement and are removed after it, so that repair and
# legalization can use the whole strip.
set core [$block getCoreArea]
set strip_x0 0
foreach name {u_simd1 u_simd3} {
  set strip_x0 [expr {max($strip_x0, [[[$block findInst $name] getBBox] xMax])}]
}
set strip_middle [expr {($strip_x0 + [$core xMax]) / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band [ord::microns_to_dbu 6.0]
foreach side {north south} {
  foreach path {store return} {
    set region [odb::dbRegion_create $block link_${side}_$path]
    set x0 [expr {$path eq "store" ? $strip_x0 : $strip_middle}]
    set x1 [expr {$path eq "store" ? $strip_middle : [$core xMax]}]
    if {$side eq "north"} {
      odb::dbBox_create $region $x0 [expr {$middle + $band}] $x1 [$core yMax]
    } else {
      odb::dbBox_create $region $x0 [$core yMin] $x1 [expr {$middle - $band}]
    }
    set link_group(${side}_$path) [odb::dbGroup_create $region link_${side}_$path]
  }
}
dict for {name side} $half {
  $link_group($side) addInst [$block findInst $name]
}
