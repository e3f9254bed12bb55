run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_stub_place,7_place,-21.8,-339.2,-14.0,not run,not run,10521.4
02_first_rtl_place,7_place,-114.3,-30703.2,-3.3,not run,not run,14407.0
03_virtual_repair,7_place (stopped in detailed placement),not run,not run,not run,not run,not run,15836.0
04_sized_for_repair,7_place,-53.2,-22919.0,0.1,not run,not run,14398.9
05_full_setup_repair,7_place,-83.8,-18709.7,0.6,not run,not run,14456.8
06_ports_after_placement,7_place,-66.5,-23176.0,-2.1,not run,not run,14577.9
top_03_narrow_strips,3_place (stopped in setup repair),-1295.6,not measured,not run,not run,not run,not measured
top_01_routability,3_1 global placement (stopped: diverged),not run,not run,not run,829 (placer estimate),not run,6482.0
top_02_stitch_repair,3 repair (stopped after 15 min),not run,not run,not run,not run,not run,not measured
top_04_wider_strips,3_2 repair and legalization (setup repair stopped),-1080.8,-693128.9,0.2,not run,not run,6753
07_relay_rebuffering,7_place,-37.6,-2236.7,-2.1,not run,not run,13369.2
top_05_channel_and_cells,3_place,-392.3,-188977.4,0.2,not run,not run,7065
08_plain_remove_buffers,7_place (stopped after slew repair),not run,not run,not run,not run,not run,16802.4
top_06_scan_enable_repair,3_place,-504.3,-299961.6,0.2,not run,not run,7751
09_final_place,7_place (global route stopped after 30 min without a result),-66.5,-23176.0,-2.1,not run (global route unfinished),not run,14577.9
top_07_test_mode_repair,3_place,-513.9,-307324.1,0.2,not run,not run,7149
10_relay_budgets,7_place,-4.9,-88.6,-8.7,not run,not run,14456.2
top_08_registered_link_handshake,3_place,-563.0,-576577.6,0.2,not run,not run,8109
top_09_gated_link_registers,3_place,-26.9,-26.9,0.3,not run,not run,6235
top_10_east_chain_ports,3_place,-150.7,-547.4,0.3,not run,not run,6272
top_11_local_link_reset,3_place,-107.9,-609.0,0.3,not run,not run,6226
11_routability_and_first_tree,10_global_route (one pass; overflow passes stopped),-29.9,-648.3,-116.1,239072,not run,17903
top_12_sizing_after_slew_repair,3_place,20.5,0.0,0.3,not run,not run,6227
12_wider_channels,10_route (first detailed pass stopped at 60%),-67.9,not measured,-106.9,200569,141932 (router at 60% of its first pass),18371
13_bank_row_channels,7_place (stopped in setup repair),-2009.7,not measured,not run,not run,not run,not measured
top_13_run12_partition,3_place,-36.5,-380.9,-37.1,not run,not run,6279
top_14_clock_tree_trial,4_cts (global route stopped),-173.7,-15793,-181.2,not run,not run,not measured
14_select_registers,6_scan,not run,not run,not run,not run,not run,not measured
15_bank_row_channels,7_place (global route on the placement),-31.6,not measured,not run,324094,not run,15515
16_select_chains,final (one detailed pass; GDS),-5.2,not measured,-100.5,94462,96850 (router),17078
top_15_global_route,global route trials on 3_1_global (no repair),not measured,not measured,not measured,2648 after 4 iterations (53668 first pass),not run,not measured
top_15_partition_run16,4_cts (global route stopped for memory),-615.5,-117122,-169.4,>=92404 after 2 iterations (stopped),not run,7606
top_16_global_route,5_1_global_route (detailed route stopped in pin access),-718.9,-139408.1,-210.6,57537,not run,not measured
16_full_signoff,final (complete sign-off run),-67.2,-3239,-92.2,94462,19514 shorts (routing check),16817
17_balanced_tree,10_global_route (stopped in the third round of passes),-11.2,not measured,-47.1,17717 (congestion report sum),not run,17110
18_clock_rules_dropped,10_global_route (ten passes),not measured (scan controls free),not measured,-103.6,19218,not run,not measured
top_17_detailed_route,final (two detailed passes; GDS; sign-off run stopped),-562.6,-232900,-142.1,57537,200550 (router),not measured
18_detailed_route,final (one detailed pass; partial sign-off run),-224.1,-9133,-101.4,19218,84825 (router),16889
19_wider_channels,final (three detailed passes; GDS; partial sign-off run),-861.5,-17480,-201.6,6402,14562 (router),17230
20_post_route_repair,11_repair (repair and global route of the changes; not routed in detail),-645.6 (estimate),not measured,-32.7 (estimate),40491 (changed nets),not run,not measured
top_18_global_route,5_1_global_route (fenced link stage; run 19 partition; not routed in detail),-775.4,-77090.7,-310.8,20250,not run,7721
21_middle_gap_blockage,10_global_route (gaps over the middle columns blocked; M5 adjustment 0.05; not routed in detail),-1376.7 (scan_en free),not measured,-143.1,1915,not run,not measured
top_19_global_route,5_1_global_route (rebuilt; run 22 partition at its tree stage; not routed in detail),-403.9,-31471.0,-448.3,20028,not run,not measured
22_routed_blockage,final (two detailed passes without repair; GDS; full sign-off run),-295.2,-14030,-128.8,1915,19577 (router),not measured
23_global_repair,10_1_global_repair (repair on the global route of run 22; not routed in detail),-103.1 (estimate),not measured,-28.9 (estimate),not measured,not run,not measured
top_20_detailed_route,final (two detailed passes; GDS; sign-off run with DRC and LVS run apart),-901.4,-464800,-269.4,20028,95995 (router); 10898 (DRC in 759 of 3795 windows),7642.3
24_second_hold_repair,10_1_global_repair (run 23 with a second hold repair; not routed in detail),-172.2 (estimate),not measured,9.6 (estimate),not measured,not run,not measured
25_routed_repair,10_route (run 24 routed; first of two detailed passes; second pass stopped at 40%),not measured,not measured,not measured,not measured,97906 (router; first pass),not measured
26_gate_clones,final (clock gates cloned by register cluster; built trunk; two detailed passes without repair; no sign-off run),-287.0 (sta on SPEF),not measured,-140.2 (sta on SPEF),1357,17522 (router),not measured
27_spread_placement,10_route (density 0.45; one detailed pass; no repair; no sign-off),-1446.7 (global route; scan free),not measured,-95.2 (global route; scan free),1544,66694 (router; first pass),not measured
28_group_stitch,10_global_route (chains stitched by clock group on the placement of af5da79; tree stage and global route; no detailed route),-1572.6 (global route; scan free),not measured,-442.0 (global route; scan free; one detoured clock net),1710,not run,42044 (tree stage)
top_21_early_divider,4_cts (divider clocked early; partition of a clean af5da79 checkout on placement parasitics; not routed),-363.8,-8470.5,7.6 (paths between clk and ctl_clk left out),not run,not run,not measured
29_relay_lines,10_global_route (relay chains lined up between their pins on the placement of the af5da79 release checkout; return bus too in the second trial; not taken into the flow),-409.3 (global route; scan held; relay outputs),not measured,-81.1 (global route; scan free),1326,not run,not measured
30_router_memory,10_route (first pass of the release checkout's global route on 8 threads with two allocator arenas; stopped at 20%),not measured,not measured,not measured,1544,not measured,not measured
top_22_memory_grid,final (power grid rebuilt on the routed top of the af5da79 release checkout; power and IR checks only; not routed),not measured,not measured,not measured,not measured,not run,not measured
top_23_flat_annotation,final (flat timing of the af5da79 release top with its partition route finished again at dece304; every net annotated),-418.6,-247234.3,-242.8 (slow; -128.5 fast),not measured,not run,not measured
31_frozen_rtl_layout,10_route (9692bfd from an empty build folder; three detailed passes; no repair; full sign-off),-221.3,-8554.0,-41.8 (FF; -0.9 SS),577,10948 (router; third pass),16784
top_24_memory_grid_flow,final (9692bfd from synthesis on the routed partition of release 1.0 finished again at dece304; two detailed passes; sign-off without drc and lvs),-320.4,-182300.0,-104.6 (SS; -106.9 FF),19889,97460 (router; second pass),not measured
32_route_end,10_2_route_end (run 31's route continued to the router's end with the scripts of 97e686e; full sign-off),-221.2,-8539.0,-40.6 (FF; -0.6 SS),577,2 (router; after 13 marker-repair passes),16784
top_25_mended_reset,final (7dcc94a from synthesis on partition run 31; two detailed passes; sign-off without drc and lvs),-305.9,-174700.0,-155.7 (SS; -130.2 FF),19196,94789 (router; second pass),not measured
33_mended_rtl,10_2_route_end (37c76e6 from an empty build folder; three detailed passes continued to the router's end; full sign-off),-164.1,-8718.0,-86.9 (FF; -54.5 SS),473,5 (router; after 15 marker-repair passes),16649
top_26_mended_rtl,final (37c76e6 from synthesis on partition run 33; two detailed passes; sign-off without drc and lvs),-341.6,-267200.0,-160.6 (SS; -109.3 FF),19422,97429 (router; second pass),not measured
top_27_stop_mark,final (26c1f31 from synthesis on partition run 33; two detailed passes; sign-off without drc and lvs),-314.3,-223500.0,-113.8 (SS; -107.9 FF),19464,95051 (router; second pass),not measured
