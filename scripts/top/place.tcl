# vrf_top repair and detailed placement

source scripts/top/common.tcl
read_corner slow
read_db $top_build/3_1_global.odb
read_sdc constraints/vrf_top.func.sdc
set_parasitics
keep_platform_cells

# Free the scan controls for repair
# The func constraints hold scan_en and test_mode low, and repair leaves a constant net as it is.
# scan_en must be buffered for mode shift, and test_mode for the slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair slew and load
# Repair runs in a session of its own. Started in the session of the scan stitching, it updated
# the whole timing graph for every net. The last 13,000 drivers still take about 4 minutes for
# each thousand.
estimate_parasitics -placement
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations before repair"

repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement
report_worst_slack -max

# Legalize
detailed_placement
write_db $top_build/3_2_repaired.odb

# Repair setup and legalize again
# The scan controls are held again, so that setup repair works on the func paths and not on
# scan_en, which reaches the east strip late from its port. Setup repair is held to the worst
# endpoints. On all 3,000 failing endpoints it had not ended after 40 minutes.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 0
detailed_placement

# Repair slew again
# Legalization moves some repeaters of the long nets away from their wires, so slew and load
# are repaired once more on the legal placement, with the scan controls free as before.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts "place: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations after setup repair"
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Repair setup by sizing alone
# The second slew repair lengthens a few setup paths again. Sizing keeps every buffer where it
# stands, so it opens no new long wire and leaves the slew repaired.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 0 -skip_buffering -skip_buffer_removal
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
