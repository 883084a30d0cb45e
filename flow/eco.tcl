# Timing ECO on the routed database
#
# Reads the routed and filled database (DPE_ECO_IN, default 5_3_fillcell.odb) at the slow and fast corners
# with extracted parasitics, repairs hold and then setup, legalizes only the new and resized cells, and
# routes again only the nets whose pins changed or moved. Writes DPE_ECO_OUT (default 5_route.odb).

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set eco_in [expr {[info exists ::env(DPE_ECO_IN)] ? $::env(DPE_ECO_IN) : "5_3_fillcell.odb"}]
set eco_out [expr {[info exists ::env(DPE_ECO_OUT)] ? $::env(DPE_ECO_OUT) : "5_route.odb"}]
set hold_margin [expr {[info exists ::env(DPE_ECO_HOLD_MARGIN)] ? $::env(DPE_ECO_HOLD_MARGIN) : 10}]
set setup_passes [expr {[info exists ::env(DPE_ECO_SETUP_PASSES)] ? $::env(DPE_ECO_SETUP_PASSES) : 200}]
set started [clock seconds]

# Load both repair corners; the memories have one view
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach library {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${library}_${vt}VT_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach memory {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
read_db $results/$eco_in
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Time the built tree with the flow's constraints
set ::clock_tree_built 1
read_sdc $::env(DPE_ROOT)/constraints/dpe_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Extract once and give the parasitics to each corner; one read would leave the fast corner on the
# slow corner's values
proc extract_both {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(FLOW_RESULTS)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
}
proc report_both {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco: setup endpoints failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
  puts "eco: hold endpoints failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
}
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

# Repair slew and capacitance, then hold, then setup, at both corners
repair_design
repair_timing -hold -hold_margin $hold_margin -verbose
if {$setup_passes > 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes $setup_passes -verbose
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# Keep the repaired, globally routed database, so that a failed detailed route can start again from it
write_db $results/5_4_eco_grt.odb

# Detailed route with the flow's settings, then fill and supplies again
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations > 0} {
    error "eco: detailed route left $violations violations"
  }
} else {
  puts "eco: nothing changed, no routing"
}
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

extract_both eco_after
report_both "after repair"
write_db $results/$eco_out
puts "eco: wrote $eco_out in [expr {[clock seconds] - $started}] s"
