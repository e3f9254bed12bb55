# vrf_simd power grid

source scripts/flow/common.tcl

read_db $build_dir/4_pins.odb
set block [ord::get_db_block]

# connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, with the M6 straps as the
# partition's supply pins. The grid ends on M6, so no via needs a cut pitch.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The SRAMs' VDD and VSS run across them on M4. The core grid's M5 straps pass over the
# macros, and this grid drops vias from them onto the M4 pins.
# The halo above and below a macro stays under the placement halo of 1.08 um. At 2 um, the
# rows beside the two middle macro columns got no vias over 70 um and were fed along their M1
# and M2 rails, which gave 5.3% of static drop (run 16).
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -orient {R0 MY} -halo {2.0 0.54 2.0 0.54}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# check that every supply pin is on its net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 9]"
}

# check that the grid reaches every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt
}

write_db $build_dir/5_pdn.odb
stage_done pdn
