# vrf_top repair and detailed placement

source scripts/top/common.tcl
read_corner slow
read_db $top_build/3_1_global.odb
read_sdc constraints/vrf_top.func.sdc
set_parasitics

# Repair slew and load
# Repair runs in a session of its own. Started in the session of the scan stitching, it updated
# the whole timing graph for every net. The last 13,000 drivers (the partitions' outputs among
# them) still take about 4 minutes for each thousand.
estimate_parasitics -placement
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations before repair"

repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement
report_worst_slack -max

# Legalize
detailed_placement
write_db $top_build/3_2_repaired.odb

# Repair setup and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $top_build/3_place.odb
puts "place: wrote $top_build/3_place.odb"
