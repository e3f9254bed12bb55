# vrf_top global placement

source scripts/top/common.tcl
read_corner slow
read_db $top_build/2_floorplan.odb
read_sdc constraints/vrf_top.func.sdc
set_parasitics
keep_platform_cells

# Fence the halves of the link stage
source scripts/top/link_regions.tcl

# Place globally
# Routability-driven placement inflated the cells beyond the free area of the strips and
# diverged, so the density target alone spreads them.
global_placement -density 0.70 -pad_left 1 -pad_right 1

# Take the fences off
foreach side [lsort [array names link_group]] {
  set region [$link_group($side) getRegion]
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$link_group($side) getInsts] {
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
  }
  puts "global_place: $outside of [llength [$link_group($side) getInsts]] cells outside the $side fence"
  odb::dbGroup_destroy $link_group($side)
  odb::dbRegion_destroy $region
}

# Stitch the scan chains
source scripts/top/scan_chains.tcl

# Split scan_en into tiles
# One buffer in each 20 um tile drives the SE pins of that tile. Repair then sees nets of about a
# hundred loads, where the single net of 5,400 loads took it hours.
set block [ord::get_db_block]
set tile 20.0
set scan_enable [$block findNet scan_en]
set tile_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
array unset tiles
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend tiles([expr {int([ord::dbu_to_microns $x] / $tile)}]_[expr {int([ord::dbu_to_microns $y] / $tile)}]) $iterm
}
foreach key [array names tiles] {
  set net [odb::dbNet_create $block scan_en_tile_$key]
  set buffer [odb::dbInst_create $block $tile_master scan_en_tile_${key}_buffer]
  set sum_x 0
  set sum_y 0
  foreach iterm $tiles($key) {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $tiles($key)]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
}
puts "global_place: scan_en split into [array size tiles] tiles"

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

write_db $top_build/3_1_global.odb
puts "global_place: wrote $top_build/3_1_global.odb"
