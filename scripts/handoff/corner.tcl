# Parasitics and timing model of one corner

source scripts/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
puts "handoff: $level at the $corner corner"

# Read this corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's delays, and
# the fast view then hides the hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)

# Extract the parasitics
# Extraction does not annotate the timer, so the SPEF is read back into the session.
set spef $out_dir/${level}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
clean [list read_spef $spef]
puts "handoff: wrote $spef"

# Copy the constraints without their driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written with no driving cell at all. The copy sits beside the files that the SDC sources.
set model_sdc $::env(HANDOFF_MODEL_SDC)
set copy_dir $work_dir/$corner
file mkdir $copy_dir
foreach file $::env(HANDOFF_SDC_FILES) {
    file copy -force $file $copy_dir
}
set source [open $model_sdc]
set lines [split [read $source] \n]
close $source
set kept ""
set command ""
set removed 0
foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr removed
    } else {
        append kept $command
    }
    set command ""
}
if {[regexp -line {^\s*set_driving_cell\M} $kept]} {
    error "handoff: $model_sdc sets a driving cell inside a block, which the copy cannot drop"
}
set copy $copy_dir/[file tail $model_sdc]
set target [open $copy w]
puts -nonewline $target $kept
close $target
puts "handoff: $copy drops $removed set_driving_cell command(s)"

# Time the level as the next level sees it
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
clean [list read_sdc $copy]
set_propagated_clock [all_clocks]

# Write the timing model
set model $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model
puts "handoff: wrote $model"
