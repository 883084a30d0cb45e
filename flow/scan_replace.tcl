# Scan flop replacement

source $::env(DPE_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Pick the plain flops, leaving synchronizer first stages out of the chains
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $name]} continue
  if {[scan::is_first_stage $inst]} {
    incr kept
    continue
  }
  lappend plain $inst
}

# Rebuild each flop on its scan twin, which has the same CLK, D and QN
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "scan_replace: [llength $plain] flops now scan flops, $kept synchronizer first stages kept plain"
