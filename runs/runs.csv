run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01_stub_place,7_place,-21.8,-339.2,-14.0,not run,not run,10521.4
02_first_rtl_place,7_place,-114.3,-30703.2,-3.3,not run,not run,14407.0
03_virtual_repair,7_place (stopped in detailed placement),not run,not run,not run,not run,not run,15836.0
04_sized_for_repair,7_place,-53.2,-22919.0,0.1,not run,not run,14398.9
05_full_setup_repair,7_place,-83.8,-18709.7,0.6,not run,not run,14456.8
06_ports_after_placement,7_place,-66.5,-23176.0,-2.1,not run,not run,14577.9
top_03_narrow_strips,3_place (stopped in setup repair),-1295.6,not measured,not run,not run,not run,not measured
