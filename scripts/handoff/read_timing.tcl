# Read-back of the netlist with its parasitics and constraints

source scripts/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_MODE_SDC)
puts "read_timing: $level, mode $mode at the $corner corner"

# Read the corner's libraries
# Message 1212 flags timing groups on output pins of the ASAP7 libraries, which are harmless.
suppress_msg 1212
read_corner_libraries $corner

# Link the simulation netlist
# It holds no cell without a timing view, so every cell must link.
read_verilog $out_dir/$level.v
clean [list link_design $level]
set file [open $work_dir/supply_ports.txt]
set supplies [split [string trim [read $file]] \n]
close $file
foreach supply $supplies {
    if {[get_ports -quiet $supply] ne ""} {
        error "read_timing: $level.v has the supply port $supply"
    }
}
puts "read_timing: linked $level, [llength [get_cells -hierarchical *]] cells, [llength [get_ports *]] ports"

# Read the corner's parasitics
clean [list read_spef $out_dir/${level}_$corner.spef]
report_parasitic_annotation

# Read the mode's constraints
# The port budgets in the SDC measure the mean clock arrival of a built tree, which they do
# only once clock_tree_built is set.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
clean [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# Report the worst paths
lassign [logged [list report_checks -path_delay min_max -format end]] - report
if {[regexp -all {\((?:MET|VIOLATED)\)} $report] < 2} {
    error "read_timing: report_checks found no setup and hold path"
}
puts [format "read_timing: worst setup slack %.1f, worst hold slack %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "read_timing: done"
