# vrf_top, mode shift

set_units -time ps -capacitance fF

# Corner role
# Sign-off names the role of the corner in each session. A flow session without it is timed as
# the slow corner.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# Shift clock
# In scan test the bypass mux passes clk to the control domain, so clk is the only clock.
create_clock -name clk -period 10000 [get_ports clk]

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

# Test mode
# test_mode selects clk on the bypass mux for the whole test. scan_en stays free, so that both the
# shift paths and the capture paths are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
# The tester drives and strobes every port at the shift period, and takes half of it outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
