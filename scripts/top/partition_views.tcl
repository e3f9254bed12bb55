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

# Count the nets of a built tree
set tree_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} { incr tree_nets }
}

# Time a routed partition on its extracted parasitics
# A routed partition's folder holds its SPEF, the constraints of each corner without driving
# cells, and the clocked view that its own flow wrote from them. The placement estimate gave the
# routed tree about half of its insertion, so both views and the insertion are taken from the
# extracted parasitics, with the derates of the corner.
set spef $partition_dir/final.spef
set routed_view $partition_dir/vrf_simd_$view.lib
set view_sdc $partition_dir/views_$view.sdc
set routed [expr {[file tail $chosen] eq "final.odb" && [file exists $spef] && [file exists $routed_view] && [file exists $view_sdc]}]
if {$routed} {
  set ::env(SIGNOFF_ROLE) $view
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $spef
  puts "partition_views: $view corner timed on $spef with $view_sdc"
} else {
  # Clock the block without a driving cell on clk
  create_clock -name clk -period 1250 [get_ports clk]
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing model with an ideal clock
# Placement times the top with ideal clocks, so it reads this view.
write_timing_model -library_name vrf_simd_$view $views_dir/vrf_simd_$view.lib
puts "partition_views: wrote $views_dir/vrf_simd_$view.lib"

# Give the clocked view the partition's clock insertion
# From the clock tree on, the top's registers are balanced against the partition's, so every
# clock arc of this view counts from the clk pin. A database with a built tree is timed with
# propagated clocks, and the mean arrival at its registers is measured. Before the tree, the
# planned insertion at the slow corner, PARTITION_INSERTION in ps, is given as clock latency. At
# the other corners it is scaled as the top's own tree scales, to 0.79 at the typical corner and
# 0.72 at the fast one. Kept at the slow figure, it made every input of the partition miss hold
# at the fast corner by about 130 ps.
if {$tree_nets > 0} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match {*^ (clock prop*} [$path tag]]} { lappend arrivals [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  if {[llength $arrivals] == 0} { error "partition_views: no clock arrival at the partition's registers" }
  set arrivals [lsort -real $arrivals]
  set insertion [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "partition_views: built tree of %d nets, %d register pins at %.1f to %.1f ps" $tree_nets \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
} else {
  set planned [expr {[info exists ::env(PARTITION_INSERTION)] ? $::env(PARTITION_INSERTION) : 330.0}]
  set insertion [expr {$planned * [dict get {slow 1.0 typical 0.79 fast 0.72} $view]}]
  set_clock_latency $insertion [get_clocks clk]
  puts "partition_views: no tree, planned insertion"
}

# Record the mean clock arrival at the partition's registers
# The top's tree takes its target from this file.
file mkdir $views_dir/clocked
set file [open $views_dir/clocked/vrf_simd_$view.insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "partition_views: mean clock insertion %.1f ps" $insertion]

# Write the clocked timing model
# A routed partition's own clocked view is copied as it stands.
if {$routed} {
  file copy -force $routed_view $views_dir/clocked/vrf_simd_$view.lib
  file mtime $views_dir/clocked/vrf_simd_$view.lib [clock seconds]
  puts "partition_views: copied $routed_view"
} else {
  write_timing_model -library_name vrf_simd_$view $views_dir/clocked/vrf_simd_$view.lib
}
puts "partition_views: wrote $views_dir/clocked/vrf_simd_$view.lib"

# Give the clk pin of a block without a tree the load of a tree's root
# Before the tree, clk reaches every register pin directly, and the view gives the clk pin their
# sum, about 2 pF, which no top tree can drive. The clocked view takes the input of the
# partition's own root buffer, BUFx16f, instead. A buffer added to the database in this session
# would give the pin the right load, but its delay into the register pins entered the view's
# clock tree path and took 436 ps from every setup check at the partition's inputs.
if {$tree_nets == 0} {
  set root_load [get_property [get_lib_pins */BUFx16f_ASAP7_75t_L/A] capacitance]
  set file [open $views_dir/clocked/vrf_simd_$view.lib]
  set text [read $file]
  close $file
  if {![regsub {(pin\("clk"\) \{[^\}]*?capacitance : )[0-9.]+} $text "\\1[format %.4f $root_load]" text]} {
    error "partition_views: no clk pin capacitance in the clocked view"
  }
  set file [open $views_dir/clocked/vrf_simd_$view.lib w]
  puts -nonewline $file $text
  close $file
  puts "partition_views: clk pin of the clocked view set to [format %.4f $root_load] fF"
}
