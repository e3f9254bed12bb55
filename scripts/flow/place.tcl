# vrf_simd placement

source scripts/flow/common.tcl

read_db $build_dir/6_scan.odb
read_corners

# Time placement with the scan controls held, as in mode func
# Left free, scan_en reaches every flop's scan enable through one tree, and at the functional
# period those shift paths drew the timing-driven placement (run 13).
set ::flow_scan_free 0
read_constraints $func_sdc
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
check_constraints

# drop the synthesis buffers, which repair sizes for the placement
remove_buffers

# Place for timing and routability
# Global routing of a timing-driven placement alone overflowed in the channels between the
# macro columns, so the placer also spreads cells where its routing estimate is congested.
set place_density 0.60
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Buffer every port at its pin, so that the nets behind the ports are repaired like the
# others, and repair slew, capacitance and fanout.
# Buffering and repair leave a net under case analysis as it is, so the scan controls are
# freed for them.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup only, while the clock is ideal, and keep the buffers that slew repair placed.
# Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -skip_buffer_removal -skip_last_gasp -max_passes 3
    detailed_placement
    check_placement -verbose
}
report_design_area

write_db $build_dir/7_place.odb
stage_done place
