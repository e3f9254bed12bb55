# vrf_simd final database and views

source scripts/flow/common.tcl

# The routed database: the route continued to the router's end unless the flow names another
set routed 10_2_route_end
if {[info exists ::env(SIMD_ROUTED)]} {
    set routed $::env(SIMD_ROUTED)
}
if {$routed ni {12_repair_route 10_2_route_end 10_route}} {
    error "finish: unknown routed database $routed"
}
read_db $build_dir/$routed.odb
set reports $build_dir/reports
file mkdir $reports

# check the routed layout
check_placement -verbose
set drc_report $reports/${routed}_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    puts "finish: warning: detailed routing left violations in $drc_report"
}

# Rename the cells that share a net's name
# A netlist reader refuses a cell named like a wire, and a SPEF reader takes the net's nodes for
# the cell's pins. The tree stage names its trunk buffers apart, but databases routed before
# that (the release checkout of af5da79) still hold seven such cells.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[$block findInst ${name}_cell] ne "NULL" || [$block findNet ${name}_cell] ne "NULL"} {
        error "finish: cannot rename $name, ${name}_cell is taken"
    }
    $inst rename ${name}_cell
    incr renamed
}
puts "finish: renamed $renamed cells that shared a net's name"

# final database, netlist and DEF
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_def $build_dir/final.def

# Write the abstract for the top
# Obstructions are bloated over every occupied layer, so the top routes only above M6 and in
# the pin openings.
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# extract for the views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
stage_done finish
