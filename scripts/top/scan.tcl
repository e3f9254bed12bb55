# Scan flop swap

# Replace each flop by the scan flop of the same drive
# The kit's scan flops have QN only, like the flops that synthesis maps to, so the data pins
# keep their nets. SE joins scan_en. SI stays open until the chains are stitched after global
# placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"
