# Abstract and netlists of a level

source scripts/handoff/common.tcl
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "handoff: the database holds block [$block getName], expected $level"
}

# Write the abstract
# Obstructions are bloated over every occupied layer, as in the partition flow's own abstract.
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
puts "handoff: wrote $out_dir/$level.lef"

# Write the netlist for LVS
write_verilog -include_pwr_gnd $out_dir/${level}_pg.v
puts "handoff: wrote $out_dir/${level}_pg.v"

# Find the cells without a signal pin
# Taps, decaps and fillers have neither logic nor a timing view, so the simulation netlist leaves
# them out. The LVS netlist keeps them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
puts "handoff: [llength $physical] cells without a signal pin: [join $physical { }]"

# Write the netlist for simulation
write_verilog -remove_cells $physical $out_dir/$level.v
puts "handoff: wrote $out_dir/$level.v"

# List the supply ports and the physical cells for the read-back
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
if {![llength $supplies]} {
    error "handoff: $level has no supply port"
}
set file [open $work_dir/supply_ports.txt w]
puts $file [join $supplies \n]
close $file
set file [open $work_dir/physical_cells.txt w]
puts $file [join $physical \n]
close $file
puts "handoff: supply ports [join $supplies { }]"
