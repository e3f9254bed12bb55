# vrf_top placement reports

source scripts/top/common.tcl
set report [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : "setup"}]
set report_dir $top_build/reports
file mkdir $report_dir
set role [dict get {setup slow hold fast image slow} $report]
set ::env(SIGNOFF_ROLE) $role
read_corner $role
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]
read_db $top_build/$stage.odb
set block [ord::get_db_block]

# Fill a rectangle of the image, in microns
proc fill {x0 y0 x1 y1 colour} {
  global image_rows image_scale image_width image_height
  set left [expr {max(0, int($x0 * $image_scale))}]
  set right [expr {min($image_width - 1, max($left, int($x1 * $image_scale) - 1))}]
  set top [expr {max(0, $image_height - 1 - int($y1 * $image_scale))}]
  set bottom [expr {min($image_height - 1, max($top, $image_height - 1 - int($y0 * $image_scale)))}]
  set run [string repeat $colour [expr {$right - $left + 1}]]
  for {set row $top} {$row <= $bottom} {incr row} {
    lset image_rows $row [string replace [lindex $image_rows $row] [expr {3 * $left}] [expr {3 * $right + 2}] $run]
  }
}

# Draw the placed top as a PNG
if {$report eq "image"} {
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set image_width [expr {[info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 1600}]
  set image_scale [expr {double($image_width) / $die_width}]
  set image_height [expr {int(ceil($die_height * $image_scale))}]
  set image_rows [lrepeat $image_height [string repeat [binary format c3 {24 24 32}] $image_width]]
  set colours [dict create \
    partition [binary format c3 {80 80 96}] memory [binary format c3 {40 90 200}] \
    flop [binary format c3 {40 200 90}] buffer [binary format c3 {230 200 40}] \
    logic [binary format c3 {220 220 220}] tie [binary format c3 {230 40 40}] pin [binary format c3 {230 60 230}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    switch -glob -- $name {
      vrf_simd { set kind partition }
      fakeram* { set kind memory }
      TAPCELL* { continue }
      SDF* - DFF* { set kind flop }
      BUF* - INV* - HB* { set kind buffer }
      TIE* { set kind tie }
      default { set kind logic }
    }
    fill [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [dict get $colours $kind]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      fill $x $y [expr {$x + 0.6}] [expr {$y + 0.6}] [dict get $colours pin]
    }
  }
  set raw ""
  foreach row $image_rows { append raw \x00 $row }
  set png [open $report_dir/$stage.png wb]
  puts -nonewline $png "\x89PNG\r\n\x1a\n"
  foreach {type body} [list IHDR [binary format IIccccc $image_width $image_height 8 2 0 0 0] \
                            IDAT [zlib compress $raw 6] IEND ""] {
    puts -nonewline $png [binary format I [string length $body]]
    puts -nonewline $png $type$body
    puts -nonewline $png [binary format I [zlib crc32 $type$body]]
  }
  close $png
  puts "reports: wrote $report_dir/$stage.png"
  exit 0
}

# Time the mode at the corner
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "func"}]
set side [expr {$report eq "setup" ? "max" : "min"}]
set_parasitics
read_sdc constraints/vrf_top.$mode.sdc
estimate_parasitics -placement
set prefix $report_dir/${report}_${mode}
report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
report_checks -unconstrained -path_delay $side -group_path_count 5 > ${prefix}_unconstrained.txt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.txt
check_setup -verbose > ${prefix}_check_setup.txt
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set summary [open ${prefix}.txt w]
puts $summary "$mode $role $side worst_slack_ps [format %.1f $worst] total_negative_ps [format %.1f $total]"
puts "reports: $mode $role $side worst slack [format %.1f $worst] ps, total [format %.1f $total] ps"

# Count cells and utilization
if {$report eq "setup"} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
  puts $summary "cells $cells cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area]"
  puts $summary "die_um [format %.3f [ord::dbu_to_microns [$die dx]]] x [format %.3f [ord::dbu_to_microns [$die dy]]]"
  puts $summary "utilization_of_free_core_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
  report_design_area
}
close $summary

# Model the bumps on the M9 straps
# Each rail has a bump every 50 um in x and y, VSS offset by half a pitch from VDD. A bump is
# three source points 6 um apart along its strap, under a 16 um pad.
if {$report eq "setup"} {
  set bumps [open $report_dir/bumps.toml w]
  puts $bumps "# vrf_top bump model, generated by scripts/top/reports.tcl"
  puts $bumps "\[power\]"
  foreach net_name {VDD VSS} offset {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    foreach x $straps index [lsearch -all $straps *] {
      if {$index % 2} continue
      for {set y $offset} {$y < [ord::dbu_to_microns [[$block getDieArea] yMax]] - 10} {set y [expr {$y + 50}]} {
        foreach dy {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
        }
      }
    }
    puts $bumps "sources.$net_name = \[[join $points {, }]\]"
    puts "reports: [expr {[llength $points] / 3}] $net_name bumps on [llength $straps] M9 straps"
  }
  close $bumps
}
puts "reports: wrote ${prefix}.txt"
