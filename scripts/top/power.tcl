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
# M7 crosses the partitions' M6 straps, M8 and M9 carry the current from the bumps. M8 runs at
# half the M9 pitch and at the kit's widest 2.0 um: a scalar SRAM draws about 6.8 mA at the west
# edge, 10 um from the nearest VDD bump column, and at a 25 um pitch of 1.6 um straps the
# horizontal M8 run to it alone dropped 5.7 mV of the release 1.0 top's 23.5.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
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

# Memories, with a dense grid of their own from their M4 rails up to M8
# Each scalar SRAM draws its current from an 8.4 by 42 um outline. Joined only by the core's
# M5 straps every 5.4 um and M6 every 10.8 um, every layer from M4 to M9 dropped 2.5 to 5.7 mV
# on the way to it (release 1.0 top: 3.36% on VDD, 3.67% on VSS, against the 1.3% share).
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
