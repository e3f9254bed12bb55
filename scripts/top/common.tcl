# vrf_top flow settings

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/vrf_top"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$top_build/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R}
set_thread_count [expr {[info exists ::env(OMP_NUM_THREADS)] ? $::env(OMP_NUM_THREADS) : 4}]

# Physical views
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_256x32.lef $views_dir/vrf_simd.lef

# Timing views of one corner
proc read_corner {role} {
  global platform vt_flavours views_dir
  set suffix [dict get {slow SS typical TT fast FF} $role]
  foreach vt $vt_flavours {
    foreach name [list AO_${vt}VT_${suffix}_nldm_211120.lib.gz INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
                       OA_${vt}VT_${suffix}_nldm_211120.lib.gz SEQ_${vt}VT_${suffix}_nldm_220123.lib \
                       SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty $views_dir/vrf_simd_$role.lib
}

# Keep repair to the platform's cells
# The flow's own sessions apply the platform's list of unused cells, less the scan flops, which
# the netlist holds by now. DFFHQx4 has no scan twin.
proc keep_platform_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

# Parasitics estimate of the kit
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}
