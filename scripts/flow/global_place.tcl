# vrf_simd global placement for continuous integration

source scripts/flow/common.tcl

read_db $build_dir/6_scan.odb
read_corners

# Stop on constraints that match nothing and on unconstrained endpoints
set ::flow_scan_free 1
read_constraints $func_sdc
set_parasitics
check_constraints

# Place without the timing-driven repairs, which take most of the placement stage's time.
# The full stage (scripts/flow/place.tcl) repeats this step with timing and repair.
global_placement -density 0.60 -pad_left 1 -pad_right 1
report_design_area

# Legalize, so that the halos and taps can be judged
detailed_placement
check_placement -verbose

write_db $build_dir/7_global.odb
stage_done global_place
