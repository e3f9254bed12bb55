# vrf_top, mode func

set_units -time ps -capacitance fF

# Corner role
# Sign-off names the role of the corner in each session. A flow session without it is timed as
# the slow corner.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Control clock
# ctl_clk is clk divided by two in the clock divider. It is defined on the output of the bypass mux,
# which is the root of the control domain's tree, so that the tree builder sees one clock there.
set control_root [get_pins -of_objects [get_cells -hierarchical *u_clock_mux] -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 $control_root

# Clock quality
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 100 [current_design]

# Variation and aging
# The grade's derates, written once for both levels.
# The synthesis flow reads a copy of this file in its results folder, so it names the
# derates' file by GRADE_DERATES.
set grade_derates [file join [file dirname [info script]] grade_derates.tcl]
if {![file exists $grade_derates] && [info exists ::env(GRADE_DERATES)]} {
    set grade_derates $::env(GRADE_DERATES)
}
source $grade_derates
apply_grade_derates $corner_role [get_lib_cells */fakeram7_256x32]

# Scan controls
# Scan is off in operation. Shift is timed in mode shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Issue ports
set issue_in [get_ports -filter "direction == input" iss*]
set issue_out [get_ports -filter "direction == output" iss*]
set_input_delay {*}$core -max 625 $issue_in
set_input_delay {*}$core -min 0 $issue_in
set_output_delay {*}$core -max 625 $issue_out
set_output_delay {*}$core -min 0 $issue_out

# Operand and result ports
set_output_delay {*}$core -max 440 [get_ports opd*]
set_output_delay {*}$core -min 0 [get_ports opd*]
set_input_delay {*}$core -max 500 [get_ports res*]
set_input_delay {*}$core -min 0 [get_ports res*]

# Scalar unit port
set scalar_in [get_ports -filter "direction == input" sclr_*]
set scalar_out [get_ports -filter "direction == output" sclr_*]
set_input_delay {*}$core -max 560 $scalar_in
set_input_delay {*}$core -min 0 $scalar_in
set_output_delay {*}$core -max 560 $scalar_out
set_output_delay {*}$core -min 0 $scalar_out

# Memory and LDS links
set link_in [get_ports -filter "direction == input" {mem_* lds_*}]
set link_out [get_ports -filter "direction == output" {mem_* lds_*}]
set_input_delay {*}$core -max 680 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 680 $link_out
set_output_delay {*}$core -min 0 $link_out

# Resets and control phase
# Each reset and ctl_phase meets one register of the block, so the outside gets half the cycle.
set_input_delay {*}$core -max 625 [get_ports {rst_n ctl_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n ctl_rst_n}]
set_output_delay {*}$core -max 625 [get_ports ctl_phase]
set_output_delay {*}$core -min 0 [get_ports ctl_phase]

# Scan ports
# The scan controls are held by case analysis above, and their delays only bound them. Every
# scan output leaves through an AND gate with test_mode, so the outputs are constant in
# operation and their delays apply in mode shift. The top's own chains start at flops anywhere
# in the two strips, up to 650 um from the west edge, so the outside gets only 100 ps of the
# scan inputs' cycle.
set_input_delay {*}$core -max 625 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite port
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control -max 1250 $axi_in
set_input_delay {*}$control -min 0 $axi_in
set_output_delay {*}$control -max 1250 $axi_out
set_output_delay {*}$control -min 0 $axi_out

# Stop mark into the handshake outputs
# The mark that holds the AXI4-Lite ready and valid outputs low while ctl_clk is stopped comes
# from two clk registers. It changes only at an edge after which ctl_phase is low, at an edge
# where the handshake registers are low before and after it, or in the first reset after power-up
# before those outputs are defined. The master never samples such a change at the next clk edge,
# so these paths get two clk cycles.
set stop_marks [get_cells -hierarchical {u_clock_divider.stop$* u_reset_stages.stop_delayed$*}]
set handshake_out [get_ports {axi_arready axi_awready axi_wready axi_rvalid axi_bvalid}]
set_multicycle_path -setup -start 2 -from $stop_marks -to $handshake_out
set_multicycle_path -hold -start 1 -from $stop_marks -to $handshake_out
