# vrf_simd scan flop swap

source scripts/flow/common.tcl

read_db $build_dir/5_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# Swap each plain flop for the scan flop of the same edge, drive and Vt. Both have only QN,
# so the function is kept. Each SI is tied to the flop's own QN until the chains are
# stitched, which keeps the net short and its timing real.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        if {[string match DFF* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm SE] connect $scan_enable
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SI] connect $output_net
    incr swapped
}
if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}
global_connect

# count scan flops against the planned chains
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set chain_length [expr {int(ceil(double($flops) / $scan_chains))}]
puts "swapped $swapped flops, $flops scan flops in $scan_chains chains of at most $chain_length"
if {$chain_length > $max_chain_length} {
    error "$flops flops need chains of $chain_length, over $max_chain_length"
}

write_db $build_dir/6_scan.odb
stage_done scan
