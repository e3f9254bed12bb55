# vrf_top floorplan

source scripts/top/common.tcl

# Read the netlist
foreach lef $lef_files { read_lef $lef }
read_corner slow
read_verilog $top_build/1_synth.v
link_design vrf_top
read_sdc constraints/vrf_top.func.sdc
set block [ord::get_db_block]

# Measure the partition and the cells
# Combinational cell names do not keep their unit, so the link stage's share of the strips is
# taken from its share of the flops.
set partition_master [[ord::get_db] findMaster vrf_simd]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set memory_master [[ord::get_db] findMaster fakeram7_256x32]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set cell_area 0.0
set flops 0
set link_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isSequential]} {
    incr flops
    if {[string match u_link.* [$inst getName]]} { incr link_flops }
  }
}
set link_share [expr {double($link_flops) / max($flops, 1)}]
puts "floorplan: partition $partition_width x $partition_height um, top cells [format %.0f $cell_area] um2"
puts "floorplan: $flops flops, [format %.0f [expr {100 * $link_share}]]% of them in the link stage"

# Strips, margins and channels
# The height is two partitions, the channel and two margins for the ALU port buffers. Each strip
# holds its share of the cells at half density, after a growth by scan, port buffers and repair:
# 2.0 times in the west strip, as placed, and 2.6 times in the east strip, the area that the link
# stage took before its registers were gated. Placement now grows the link stage 1.8 times, and
# the lower density keeps legalization from moving the repeaters of the row and store buses
# away from their wires. The west strip also holds the memory column. The die is widened further
# where the strips alone would give an outline under 1.2:1.
set edge_margin 10.0
set aspect 1.2
set east_growth 2.6
set west_growth 2.0
set density 0.5
set memory_column [expr {$memory_width + 3.0}]

# Give the east strip room for its vertical wiring
# About 2,900 nets cross the middle of the east strip, the link stage's row and store buses and
# the store multiplexers of both rows, and M3, M5 and M7 give about 50 vertical tracks per um
# there. At 24 um global routing did not converge. At 58 um it converged on the placement
# before repair, but not yet on the repaired netlist with its clock tree.
set east_wiring 58.0

# Channels
# place_macro snaps a partition up to one M5 pitch further out, so the channel is asked 0.05 um
# under its 8 um limit.
set channel 7.95

# Outline
set site_width 0.054
set row_height 0.27
set die_height [expr {$row_height * ceil((2 * $edge_margin + 2 * $partition_height + $channel) / $row_height)}]
set core_inset 1.08
set strip_height [expr {$die_height - 2 * $core_inset}]
set east_strip [expr {max($east_wiring, $east_growth * $cell_area * $link_share / ($density * $strip_height))}]
set west_strip [expr {$memory_column + $west_growth * $cell_area * (1 - $link_share) / ($density * $strip_height)}]
set die_width [expr {2 * $partition_width + $channel + $west_strip + $east_strip}]
if {$die_width < $aspect * $die_height} {
  set extra [expr {$aspect * $die_height - $die_width}]
  set east_strip [expr {$east_strip + $extra * $link_share}]
  set west_strip [expr {$west_strip + $extra * (1 - $link_share)}]
}
set die_width [expr {$site_width * ceil((2 * $partition_width + $channel + $west_strip + $east_strip) / $site_width)}]
puts "floorplan: west strip [format %.1f $west_strip] um, east strip [format %.1f $east_strip] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.3f [expr {$die_width / $die_height}]]"

# Swap in scan flops
source scripts/top/scan.tcl

# Place macros and pins
source scripts/top/macros.tcl
source scripts/top/pins.tcl

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# Build the power grid
source scripts/top/power.tcl

# Tie cells near their loads
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

write_db $top_build/2_floorplan.odb
report_design_area
puts "floorplan: wrote $top_build/2_floorplan.odb"
