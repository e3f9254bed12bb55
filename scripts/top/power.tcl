# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and low straps in the strips, margins and channels
# M5 straps every 5.4 um reach the rows of the 8 um channels, whose rails meet no M7 strap.
# The M9 straps are the block's supply pins, where the chip's bumps land. Without them the
# release 1.0 top had no supply port, and its hand-off stopped.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5

# Top straps over everything
# M7 crosses the partitions' M6 straps, M8 and M9 carry the current from the bumps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep V6 and V8 cuts apart
# The default via arrays between these straps break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined from M7 to their M6 straps
define_pdn_grid -name partitions -macro -cells vrf_simd -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Memories, joined from M5 to their M4 rails
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
