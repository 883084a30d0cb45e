# Trial of flow/grt_close.tcl on the kit's gcd design after its clock tree (scripts/grt_close_selftest.sh).
# The capacity of M2 to M7 is cut by GRT_CLOSE_ADJUSTMENT so that the full route ends with the overflow that the
# case wants, the incremental route is opened, one cell is moved by a few sites when GRT_CLOSE_MOVE is 1, and the
# close's verdict is printed as "VERDICT <clean|left|over>".
read_db $::env(GRT_CLOSE_ODB)
source $::env(DPE_ROOT)/flow/grt_close.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_CLOSE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 2
global_route -start_incremental
if {$::env(GRT_CLOSE_MOVE)} {
  set block [ord::get_db_block]
  set inst [[lindex [[$block findNet _030_] getITerms] 0] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 270}] $y
}
puts "VERDICT [dpe_close_incremental $::env(GRT_CLOSE_REPORT) 1 16]"
