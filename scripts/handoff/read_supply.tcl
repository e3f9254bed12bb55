# Read-back of the netlist with supply pins

source scripts/handoff/common.tcl
puts "read_supply: $level"

# Read the typical libraries
suppress_msg 1212
read_corner_libraries typical

# Link the netlist
# Taps, decaps and fillers have no timing view and become black boxes. Any other missing cell
# fails.
set file [open $work_dir/physical_cells.txt]
set physical [split [string trim [read $file]] \n]
close $file
read_verilog $out_dir/${level}_pg.v
lassign [logged [list link_design $level]] linked log
set boxes 0
foreach line [faults $log] {
    if {[regexp {module (\S+) not found\. Creating black box} $line - cell] && $cell in $physical} {
        incr boxes
        continue
    }
    error "read_supply: ${level}_pg.v does not link: $line"
}
if {!$linked} {
    error "read_supply: ${level}_pg.v does not link"
}

# Check the supply ports
set file [open $work_dir/supply_ports.txt]
set supplies [split [string trim [read $file]] \n]
close $file
foreach supply $supplies {
    if {[get_ports -quiet $supply] eq ""} {
        error "read_supply: ${level}_pg.v has no supply port $supply"
    }
}
puts "read_supply: linked $level, [llength [get_ports *]] ports with supplies [join $supplies { }],\
    $boxes physical cell kinds as black boxes"
puts "read_supply: done"
