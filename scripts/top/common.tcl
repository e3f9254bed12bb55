# vrf_top flow settings

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/vrf_top"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$top_build/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R}
set clock_flavour SL
set_thread_count [expr {[info exists ::env(OMP_NUM_THREADS)] ? $::env(OMP_NUM_THREADS) : 4}]

# Physical views
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour [concat $vt_flavours $clock_flavour] {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_256x32.lef $views_dir/vrf_simd.lef

# Timing views of one corner
# A corner name loads the views into that corner of a session with several. The clock flavour
# gives only its buffers and inverters, for the clock trunk. Sessions with propagated clocks read
# the clocked partition view, which holds the partition's own insertion.
proc read_corner {role {corner ""} {partition_view ""}} {
  global platform vt_flavours clock_flavour views_dir
  set suffix [dict get {slow SS typical TT fast FF} $role]
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt $vt_flavours {
    foreach name [list AO_${vt}VT_${suffix}_nldm_211120.lib.gz INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
                       OA_${vt}VT_${suffix}_nldm_211120.lib.gz SEQ_${vt}VT_${suffix}_nldm_220123.lib \
                       SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz] {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${clock_flavour}VT_${suffix}_nldm_220122.lib.gz
  read_liberty {*}$option $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty {*}$option $views_dir/${partition_view}vrf_simd_$role.lib
}

# Keep repair to the platform's cells
# The flow's own sessions apply the platform's list of unused cells, less the scan flops, which
# the netlist holds by now. DFFHQx4 has no scan twin. The clock flavour is kept for the trunk.
proc keep_platform_cells {} {
  global clock_flavour
  set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_$clock_flavour]
}

# Parasitics estimate of the kit
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
