# vrf_simd repair after detailed routing

source scripts/flow/common.tcl
source scripts/flow/repair_common.tcl

open_for_repair $build_dir/10_2_route_end.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Extract the routed wires
# extract_parasitics leaves the timing unannotated in this release, so the SPEF is read back
# for each corner. The nets that the resizer changes are then estimated from the global route.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_2_route_end.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_2_route_end.spef
}

report_repair routed

set before [note_cells $block]

# Free the rows
# The router's incremental updates run its default of 50 overflow passes on every change, and
# over the overflow that the global route of the partition still has, each update then takes
# most of an hour. Three passes are given instead.
remove_fillers
set_global_route_layers
global_route -start_incremental -allow_congestion -congestion_iterations 3

repair_all
legalize_changed $block $before

# Remove the wires of the nets whose pins changed or moved
# A cell swapped to another threshold voltage keeps its pins, so its wires stay.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""]
            && $location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair: wires removed from [dict size $touched] nets"
global_route -end_incremental -allow_congestion -congestion_iterations 3 -verbose

write_db $build_dir/11_repair.odb
stage_done repair

