# ECO sessions: both repair corners, the database named by eco_db, the flow's constraints and the
# extraction and report procedures

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)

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
read_db $results/$eco_db
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Time the built tree with the flow's constraints. The port budgets read here count from a register picked
# without parasitics; extract_both reads the constraints again (flow/port_budgets.tcl).
source $::env(DPE_ROOT)/flow/port_budgets.tcl
set ::clock_tree_built 1
read_sdc $::env(DPE_ROOT)/constraints/dpe_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Extract once and give the parasitics to each corner; one read would leave the fast corner on the
# slow corner's values. The constraints are then read again, so that the port budgets count from the register
# nearest the mean arrival of this extraction and of the tree as it now stands, and the parasitics once more
# after them, in sign-off's order.
proc extract_both {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(FLOW_RESULTS)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  dpe_read_port_budgets $::env(DPE_ROOT)/constraints/dpe_flow.sdc $name \
    "read_spef -corner slow $spef; read_spef -corner fast $spef"
  file delete $spef
}
# The worst slack from a path search: after flavor swaps the timer's cached worst slack read -896.2 ps of
# setup on run S's block (scratch run of the ECO stage) where no endpoint failed and a new session of the same
# swaps read +6.0 ps
proc worst_path_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { error "eco: no $kind path found" }
  set worst 1e30
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return $worst
}
proc report_both {label} {
  puts "eco: $label"
  puts [format "eco: worst setup path %.1f ps, worst hold path %.1f ps" [worst_path_slack max] [worst_path_slack min]]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco: setup endpoints failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
  puts "eco: hold endpoints failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
}
