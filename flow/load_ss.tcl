# Placed database at the SS corner

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {L R SL} {
  foreach library {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${library}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach memory {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
# Global placement by default; DPE_STAGE names a later database
if {[info exists ::env(DPE_STAGE)]} {
  read_db $::env(FLOW_RESULTS)/$::env(DPE_STAGE).odb
} else {
  read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb
}

# Wire parasitics as the flow sets them. M8 and M9 have no resistance in the platform.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
