# vrf_simd timing view of one corner

source scripts/flow/common.tcl

# One corner a session, so that the fast view carries only fast delays
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach file [corner_libraries $tag] {
    read_liberty $file
}
read_liberty $macro_lib
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Clock the block as the top sees it
# No driving cell is set on clk, since the top's own tree drives it. The derates of the
# corner's role come from the mode's constraints, read here without their driving cells.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build_dir/views_$corner.sdc
set target [open $view_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $target
# Copy the derates beside the copy, since the SDC sources them from its own folder.
file copy -force [file join [file dirname $func_sdc] grade_derates.tcl] $build_dir
read_sdc $view_sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_propagated_clock [all_clocks]

write_timing_model -library_name vrf_simd_$corner $build_dir/vrf_simd_$corner.lib
puts "views: wrote $build_dir/vrf_simd_$corner.lib"
