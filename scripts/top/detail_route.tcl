# vrf_top detailed routing

source scripts/top/common.tcl
read_db $top_build/5_1_global_route.odb
set reports $top_build/reports
file mkdir $reports
set stage_start [clock seconds]

# Fill the rows before detailed routing
# Decap cells added after routing can break spacing to the wires. Each flavour needs its own
# fillers, since a row takes the implant of its cells.
set fillers {}
foreach flavour [concat $vt_flavours $clock_flavour] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail for one pass
# The global route still overflows, so the router stops after its first pass and the violations
# it leaves are reported rather than searched out for hours, as in the partition.
set_routing_layers -signal M2-M7 -clock M6-M7

# Route on 12 threads
# The top is routed after the partition's router has ended, so it has the machine to itself.
set_thread_count 12
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 1 -save_guide_updates -verbose 1
puts "detail_route: detailed route after [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $reports/5_antenna.rpt

# Write the database and DEF
# Both are written before any extraction, which drops the router's patches.
write_db $top_build/5_route.odb
write_def $top_build/5_route.def
puts "detail_route: wrote $top_build/5_route.odb after [expr {[clock seconds] - $stage_start}] s"
