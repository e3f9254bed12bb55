# Partition views for the top

set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/vrf_simd"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/vrf_top/views"}]
set view $::env(PARTITION_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views_dir

# Test a database without loading it into the session
proc database_stage {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set pins 1
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { set pins 0; break }
  }
  set placed [expr {[llength [$block getInsts]] > 0}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { set placed 0; break }
  }
  odb::dbDatabase_destroy $db
  return [list $pins $placed]
}

# Pick the newest database that has reached the stage
set databases [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} \
  [glob -nocomplain -directory $partition_dir *.odb]]
set pinned ""
set placed_db ""
foreach path $databases {
  lassign [database_stage $path] pins placed
  puts "partition_views: $path pins $pins placed $placed"
  if {$pins && $pinned eq ""} { set pinned $path }
  if {$placed && $placed_db eq ""} { set placed_db $path }
  if {$placed_db ne ""} break
}
set chosen [expr {$view eq "lef" ? $pinned : $placed_db}]
if {$chosen eq ""} {
  puts "partition_views: no database in $partition_dir is ready for the $view view"
  exit 1
}
puts "partition_views: $view view from $chosen"

# Warn when the two views come from different runs
# While the partition is rebuilt, its newest placed database can be older than its newest pin
# placement. The views are then written all the same, and are remade when placement ends.
if {$placed_db ne $pinned} {
  puts "partition_views: warning: the timing views come from $placed_db, the abstract from $pinned"
}

# Write the abstract
if {$view eq "lef"} {
  read_db $chosen
  write_abstract_lef -bloat_occupied_layers $views_dir/vrf_simd.lef
  puts "partition_views: wrote $views_dir/vrf_simd.lef"
  exit 0
}

# Read the corner's cells and memories
set suffix [dict get {slow SS typical TT fast FF} $view]
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${suffix}_nldm_211120.lib.gz INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}VT_${suffix}_nldm_211120.lib.gz SEQ_${vt}VT_${suffix}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach lib [expr {[info exists ::env(PARTITION_MACRO_LIBS)] ? $::env(PARTITION_MACRO_LIBS) : [list $platform/lib/NLDM/fakeram7_64x256.lib]}] {
  read_liberty $lib
}
read_db $chosen

# Clock the block without a driving cell on clk
create_clock -name clk -period 1250 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing model
write_timing_model -library_name vrf_simd_$view $views_dir/vrf_simd_$view.lib
puts "partition_views: wrote $views_dir/vrf_simd_$view.lib"
