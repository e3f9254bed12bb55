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
set macro_supplies 0
foreach line [faults $log] {
    if {[regexp {module (\S+) not found\. Creating black box} $line - cell] && $cell in $physical} {
        incr boxes
        continue
    }
    # The SRAM views have no supply pins, so their supply connections stay unread
    if {[regexp {instance \\?(\S+)\s+port (\S+) not found} $line - instance port]} {
        set cell [get_cells -quiet "{$instance}"]
        if {$port in {VDD VSS} && $cell ne "" && [string match fakeram* [get_property $cell ref_name]]} {
            incr macro_supplies
            continue
        }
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
    $boxes physical cell kinds as black boxes, $macro_supplies SRAM supply pins without a view"
puts "read_supply: done"
