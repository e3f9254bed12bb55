name,figure,value
vrf_simd,bench_op_interval_cycles,4
vrf_simd,bench_partial_op_interval_cycles,8
vrf_simd,cell_area_um2,16649
vrf_simd,core_area_um2,75754.4
vrf_simd,die_area_um2,78158.1
vrf_simd,excepted_endpoints,0
vrf_simd,exceptions,4
vrf_simd,hold_slack_ns,-0.086881
vrf_simd,period_ns,1.25
vrf_simd,power_mw,132.127
vrf_simd,setup_slack_ns,-0.211995
vrf_simd,synth_cells,67652
vrf_simd,timed_endpoints,67116
vrf_simd,wire_length_um,2.73746e+06
vrf_top,bench_op_interval_cycles,4
vrf_top,bench_partial_op_interval_cycles,8
vrf_top,cell_area_um2,7802.92
vrf_top,core_area_um2,371443
vrf_top,die_area_um2,374097
vrf_top,excepted_endpoints,10
vrf_top,exceptions,5
vrf_top,hold_slack_ns,-0.215877
vrf_top,multicycles,3
vrf_top,period_ns,1.25
vrf_top,power_mw,564.509
vrf_top,setup_slack_ns,-0.314285
vrf_top,synth_cells,19835
vrf_top,timed_endpoints,52666
vrf_top,wire_length_um,1.43091e+06
