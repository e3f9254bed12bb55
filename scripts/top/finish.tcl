# vrf_top final database and layout

source scripts/top/common.tcl
set routed [expr {[info exists ::env(TOP_ROUTED)] ? $::env(TOP_ROUTED) : "5_route"}]
if {$routed ni {5_route 5_2_route_end}} {
  error "finish: unknown routed database $routed"
}
read_db $top_build/$routed.odb
set reports $top_build/reports
file mkdir $reports

# Check the routed layout
check_placement -verbose
set drc_report $reports/${routed}_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  puts "finish: warning: detailed routing left violations in $drc_report"
}

# Rename the cells that share a net's name
# The clock tree stage names each of its buffers after the net that the buffer drives. A
# Verilog netlist cannot hold a cell and a wire of one name, and Yosys stops on it.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  if {[$block findInst ${name}_cell] ne "NULL" || [$block findNet ${name}_cell] ne "NULL"} {
    error "finish: cannot rename $name, ${name}_cell is taken"
  }
  $inst rename ${name}_cell
  incr renamed
}
puts "finish: renamed $renamed cells that shared a net's name"

# Rename the inner nets that carry a port's name
# Gating a scan output moves its port onto the gate's output net, and the net from the
# partition keeps the port's name. In a Verilog netlist both are then one wire, which joins the
# partition's output to the gate's and closes a loop through the gate.
set ports [dict create]
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] 1 }
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $ports $name] || [llength [$net getBTerms]] > 0} continue
  if {[$block findNet ${name}_inner] ne "NULL"} {
    error "finish: cannot rename net $name, ${name}_inner is taken"
  }
  $net rename ${name}_inner
  incr renamed
}
puts "finish: renamed $renamed inner nets that carried a port's name"

# Write the final database, netlists and DEF
write_db $top_build/final.odb
write_verilog $top_build/final.v
write_verilog -include_pwr_gnd $top_build/final_pg.v
write_def $top_build/final.def
puts "finish: wrote $top_build/final.odb, final.v and final.def"

# Extract for flat timing
# The extraction comes after every write, since it drops the router's patches from the session.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/final.spef
puts "finish: wrote $top_build/final.spef"

# Find the partition layout
# Without it the partition cell of the GDS stays empty. That is allowed only when asked for, and
# the merge then says so.
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/vrf_simd"}]
set partition_gds $partition_dir/final.gds
set allow_empty {fakeram.*}
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
if {[file exists $partition_gds]} {
  lappend gds_files $partition_gds
} elseif {[info exists ::env(TOP_GDS_WITHOUT_PARTITION)] && $::env(TOP_GDS_WITHOUT_PARTITION)} {
  puts "finish: warning: no $partition_gds, the partition cells of final.gds are left empty"
  set allow_empty {fakeram.*|vrf_simd}
} else {
  error "finish: no partition layout $partition_gds"
}

# Give KLayout a technology whose LEF paths hold from the DEF's folder
# A .lyt's LEF paths count from the DEF's folder. Streamed from elsewhere, the GDS loses its
# vias with only a warning.
set work $top_build/gds
file mkdir $work
file copy -force [lindex $lef_files 0] $work/klayout_tech.lef
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $work/klayout.lyt \
  --lef-files $work/klayout_tech.lef {*}[lrange $lef_files 1 end] \
  --reference-dir $top_build >@ stdout 2>@ stderr

# Merge the cell, memory and partition layouts into the routed DEF
# The kit has no layout for the SRAM, so its cells are left as abstracts.
puts "finish: writing $top_build/final.gds from [llength $gds_files] layouts"
set ::env(GDS_ALLOW_EMPTY) $allow_empty
set log $top_build/logs/final_gds.log
file mkdir [file dirname $log]
set failed [catch {
  exec klayout -zz -rd design_name=vrf_top -rd in_def=$top_build/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$top_build/final.gds -rd tech_file=$work/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1
}]
set file [open $log]
set merge [read $file]
close $file
puts -nonewline $merge
set errors [regexp -all -line {^\[ERROR\]} $merge]
if {$failed || $errors || ![file exists $top_build/final.gds]} {
  error "finish: the merge failed with $errors errors, see $log"
}
puts "finish: wrote $top_build/final.gds"
