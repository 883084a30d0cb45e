# Trial of flow/grt_close.tcl on the kit's gcd design after its clock tree (scripts/grt_close_selftest.sh).
# The capacity of M2 to M7 is cut by GRT_CLOSE_ADJUSTMENT so that the full route ends with the overflow that the
# case wants, the incremental route is opened, one cell is moved by a few sites when GRT_CLOSE_MOVE is 1, and the
# close's verdict is printed as "VERDICT <clean|left|over>". As in the stage, a parasitic estimate from the
# global routes follows a close that leaves overflow, and a full route one that is over ("ESTIMATE <status>").
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_*] {
  read_liberty $lib
}
read_db $::env(GRT_CLOSE_ODB)
read_sdc [file rootname $::env(GRT_CLOSE_ODB)].sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(DPE_ROOT)/flow/grt_close.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_CLOSE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 2
set_propagated_clock [all_clocks]
global_route -start_incremental
if {$::env(GRT_CLOSE_MOVE)} {
  set block [ord::get_db_block]
  set inst [[lindex [[$block findNet _030_] getITerms] 0] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 270}] $y
}
set verdict [dpe_close_incremental $::env(GRT_CLOSE_REPORT) 1 16]
puts "VERDICT $verdict"
if {$verdict eq "over"} {
  global_route -allow_congestion -congestion_iterations 2
}
puts "ESTIMATE [catch {estimate_parasitics -global_routing} message] $message"
