# vrf_simd, mode shift

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# electrical limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# variation and aging
# The corner role comes from sign-off. A flow session with both corners loaded takes the
# derates of both roles, since OpenSTA has no derate by corner.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role flow
}
# The synthesis flow reads a copy of this file in its results folder, so it names the
# derates' file by GRADE_DERATES.
set grade_derates [file join [file dirname [info script]] grade_derates.tcl]
if {![file exists $grade_derates] && [info exists ::env(GRADE_DERATES)]} {
    set grade_derates $::env(GRADE_DERATES)
}
source $grade_derates
apply_grade_derates $corner_role [get_lib_cells */fakeram7_64x256]

# scan controls
# shift is a scan test mode: test_mode is high throughout scan
set_case_analysis 1 [get_ports test_mode]
# shift is the scan shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set control_inputs [get_ports {rst_n simd_id[*] test_mode scan_en scan_in[*]}]
set issue_inputs   [get_ports {iss_valid iss_store iss_nsrc[*] iss_src0[*] iss_src1[*] iss_src2[*]
                               iss_scalar[*] iss_wr iss_dst[*] iss_mask[*] iss_tag[*] iss_link
                               iss_sdata[*] dbg_req dbg_write dbg_reg[*] dbg_lane[*] dbg_wdata[*]}]
set report_outputs [get_ports {iss_active iss_window iss_slot_wait iss_dbg_wait iss_ret_done
                               iss_st_done iss_drop iss_res_err dbg_ack dbg_err dbg_rdata[*]}]
set operand_outputs [get_ports {opd_valid opd_quarter[*] opd_src0[*] opd_src1[*] opd_src2[*]}]
set result_inputs  [get_ports {res_valid res_data[*]}]
set return_inputs  [get_ports {ret_valid ret_simd[*] ret_reg[*] ret_quarter[*] ret_mask[*] ret_data[*]}]
set store_outputs  [get_ports {ret_ready st_valid st_tag[*] st_quarter[*] st_link st_mask[*] st_data[*]}]
set store_inputs   [get_ports st_ready]
set scan_outputs   [get_ports {scan_out[*]}]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# ports on the top's own registers
set_input_delay {*}$outside -max 160 $control_inputs
set_output_delay {*}$outside -max 130 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# issue and debug, through the west partner's relay
set_input_delay {*}$outside -max 570 $issue_inputs
set_output_delay {*}$outside -max 540 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# operands and results, to and from the top's ALU ports
set_output_delay {*}$outside -max 540 $operand_outputs
set_output_delay {*}$outside -min 0 $operand_outputs
set_input_delay {*}$outside -max 600 $result_inputs

# row return bus and store port, through the east partner's relay
set_input_delay {*}$outside -max 570 $return_inputs
set_input_delay {*}$outside -max 570 $store_inputs
set_output_delay {*}$outside -max 660 $store_outputs
set_output_delay {*}$outside -min 0 $store_outputs

# relay feedthroughs, 400 ps or more each
# The clock uncertainty is charged once, where the partner or the top captures the data, so it
# is taken out of each relay output delay.
set_input_delay {*}$outside -max 160 [get_ports {rly_iss_in[*] rly_st_ready_in}]
set_output_delay {*}$outside -max 650 [get_ports {rly_iss_out[*] rly_st_ready_out}]
set_input_delay {*}$outside -max 680 [get_ports {rly_rep_in[*]}]
set_output_delay {*}$outside -max 90 [get_ports {rly_rep_out[*]}]
set_input_delay {*}$outside -max 560 [get_ports {rly_st_in[*] rly_ret_ready_in}]
set_output_delay {*}$outside -max 210 [get_ports {rly_st_out[*] rly_ret_ready_out}]
# The relaying partition sees ret_* at 160 ps, but the port budget above is the far
# partner's 570 ps. The output delay is cut to keep 400 ps through from that budget.
set_output_delay {*}$outside -max 240 [get_ports {rly_ret_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rly_iss_out[*] rly_st_ready_out rly_rep_out[*] rly_st_out[*] rly_ret_ready_out rly_ret_out[*]}]
