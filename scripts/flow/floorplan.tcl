# vrf_simd floorplan

source scripts/flow/common.tcl

# read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_corners
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        incr macro_count
        set macro_master $master
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        incr flop_count
        set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [area_um2 $scan_master] - [area_um2 $master]}]
    }
}
if {$macro_count != 16} {
    error "expected 16 fakeram7_64x256 macros, found $macro_count"
}
puts [format "synthesized cells %.1f um2, %d flops (scan swap adds %.1f um2), macros %.1f um2" \
    $cell_area $flop_count $scan_growth $macro_area]

# Core height follows the four stacked macros with the routing channels between them, the south
# band for clock, reset and scan, and the north band for the ALU pins, operand register and
# forwarding mux.
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_pitch_y [snap_up [expr {$macro_height + $bank_gap}] $y_grid]
set stack_height [expr {3 * $macro_pitch_y + $macro_height}]
set core_height [snap_up [expr {$south_band + $stack_height + $north_band}] $y_grid]

# Core width gives the target utilization of the routed partition: cells, scan flops, taps and
# macros, with the allowances for placement repair and for the clock tree. Taps are estimated
# for a 25 um pitch and the row ends at four macro columns.
set core_width 270.0
set tap_area_each [area_um2 [[ord::get_db] findMaster $tap_master]]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int($core_height / $row_height)}]
    set tap_area [expr {$rows * (ceil($core_width / 25.0) + 8) * $tap_area_each}]
    set placed_cells [expr {($cell_area + $scan_growth) * (1 + $repair_allowance) * (1 + $tree_allowance)}]
    set used [expr {$placed_cells + $tap_area + $macro_area}]
    set core_width [snap_up [expr {$used / $target_utilization / $core_height}] $x_grid]
}
set minimum_width [expr {4 * $macro_width + 60}]
if {$core_width < $minimum_width} {
    puts "core width $core_width um is too narrow for the macro columns, widened to $minimum_width"
    set core_width [snap_up $minimum_width $x_grid]
}
puts [format "estimated placed cells %.1f um2, taps %.1f um2, with macros %.1f um2" $placed_cells $tap_area $used]

# size the die and core
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $used / ($core_width * $core_height)}]]

# make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/2_floorplan.odb
stage_done floorplan
