# Timing ECO on the routed database, repair part
#
# Reads the routed and filled database (5_3_fillcell.odb) at the slow and fast corners with extracted
# parasitics, puts back port buffers, splits slow clock nets, repairs slew, setup (DPE_ECO_SETUP_PASSES) and
# hold, legalizes only the new and resized cells, clears the wires of every net whose pins changed or moved and
# routes them globally. Writes 5_4_eco_grt.odb; eco_route.tcl routes it in detail.

set eco_db 5_3_fillcell.odb
set hold_margin [expr {[info exists ::env(DPE_ECO_HOLD_MARGIN)] ? $::env(DPE_ECO_HOLD_MARGIN) : 10}]
set setup_passes [expr {[info exists ::env(DPE_ECO_SETUP_PASSES)] ? $::env(DPE_ECO_SETUP_PASSES) : 300}]
set started [clock seconds]
source $::env(DPE_ROOT)/flow/eco_common.tcl
extract_both eco_before
report_both "before repair"

# Remember every cell's master and place, and every net's pins
set block [ord::get_db_block]
array set master_of {}
array set place_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set place_of([$inst getName]) [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_of {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_of([$net getName]) [net_pins $net]
}

# Make room for the new cells; route with the flow's layers and adjustment
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Buffer every signal port that meets logic directly
source $::env(DPE_ROOT)/flow/port_buffers.tcl

# Give each memory clock pin still on a register leaf a buffer of its own
source $::env(DPE_ROOT)/flow/memory_clock.tcl
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match clkmem_* [$net getName]]} continue
    drive_memory_clock $iterm $net
    incr memory_buffers
  }
}
puts "eco: $memory_buffers memory clock pins given a buffer of their own"

# Split the clock nets that leave a register clock pin over the slew limit
source $::env(DPE_ROOT)/flow/clock_slew.tcl

# Repair slew and capacitance, then setup, then hold, at both corners
# The setup passes are bounded as after global routing, where 300 took run P from -55.6 to -7.0 ps.
# The clock tree's buffers and gates are kept out of the repair (flow/clock_protect.tcl).
source $::env(DPE_ROOT)/flow/clock_protect.tcl
set clock_cells [dpe_protect_clock]
repair_design
if {$setup_passes > 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes $setup_passes -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
dpe_release_clock $clock_cells

# Legalize new, resized and moved cells only (port_buffers.tcl moves its own buffers back to their ports)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName] \
      && $place_of($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed or whose cells moved
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_of($name)]} continue
  if {$place_of($name) ne [$inst getLocation] || $master_of($name) ne [[$inst getMaster] getName]} {
    incr moved
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists master_of([$inst getName])]} { incr added }
}
puts "eco: $added cells added, $moved moved or resized, [dict size $touched] nets touched, $cleared wires removed"
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt

write_db $results/5_4_eco_grt.odb
puts "eco: wrote 5_4_eco_grt.odb in [expr {[clock seconds] - $started}] s"
