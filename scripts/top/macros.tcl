# Partition and memory placement

# Place the partitions in a 2x2 array
# The south row is mirrored about x, so that every partition has its ALU edge outward and its
# issue side west. place_macro puts mirrored copies on the routing tracks.
set partition_x [list $west_strip [expr {$west_strip + $partition_width + $channel}]]
set partition_y [list [expr {$edge_margin + $partition_height + $channel}] $edge_margin]
foreach {name column row orientation} {u_simd0 0 0 R0 u_simd1 1 0 R0 u_simd2 0 1 MX u_simd3 1 1 MX} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vrf_simd"} {
    error "macros: no partition $name"
  }
  place_macro -macro_name $name -orientation $orientation \
    -location [list [lindex $partition_x $column] [lindex $partition_y $row]]
  $inst setPlacementStatus FIRM
}

# Find the scalar register memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend memories [$inst getName] }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "macros: expected four fakeram7_256x32, found [llength $memories]"
}

# Find where the issue groups enter the west partitions
proc issue_entry {name} {
  set sum 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {![string match {iss_*} [[$iterm getMTerm] getName]] && ![string match {rly_iss_in*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [ord::dbu_to_microns [expr {round($sum / max($count, 1))}]]
}

# Stack the memories on the west edge beside the issue entries
# Mirrored about y, each memory faces its pins east to the issue logic. Memories 0 and 1 serve
# the north row and memories 2 and 3 the south row, and each pair is centred on its row's issue
# entry, within the die.
set memory_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]
set memory_gap 2.0
set memory_x [expr {$core_inset + 0.54}]
set pair_height [expr {2 * $memory_height + $memory_gap}]
set pair_centre {}
foreach name {u_simd0 u_simd2} {
  set centre [issue_entry $name]
  set centre [expr {min($centre, $die_height - $core_inset - 1.0 - $pair_height / 2)}]
  set centre [expr {max($centre, $core_inset + 1.0 + $pair_height / 2)}]
  lappend pair_centre $centre
  puts "macros: issue entry of $name at [format %.1f [issue_entry $name]], memory pair at [format %.1f $centre]"
}
foreach name $memories index {0 1 2 3} {
  set centre [lindex $pair_centre [expr {$index / 2}]]
  set y [expr {$index % 2 == 0 ? $centre + $memory_gap / 2 : $centre - $memory_gap / 2 - $memory_height}]
  place_macro -macro_name $name -orientation MY -location [list $memory_x $y]
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: SIMD $index memory $name at [format %.2f $y]"
}
