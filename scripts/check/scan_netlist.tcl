# Gate-level netlist for the scan shift check

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Leave out the physical-only cells
# Taps, fillers and decaps have no signal pins, and the simulation compiles faster without them.
# The database read here is never written back.
set dropped 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}

write_verilog $::env(SCAN_VERILOG)
puts "scan_netlist: wrote $::env(SCAN_VERILOG) from $::env(SCAN_ODB) without $dropped physical-only cells"
