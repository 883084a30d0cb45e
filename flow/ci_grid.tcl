# Power grid connectivity

# Check the grid with taps and memories only. Other cells are not legal before detailed placement
# (floorplan leaves its tie cells at their loads), so unplace them in this session.
read_db $::env(FLOW_RESULTS)/2_floorplan.odb
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[$inst isPlaced]} {
    $inst setPlacementStatus NONE
    incr unplaced
  }
}
puts "checks: $unplaced cells set aside for the grid check"
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set failures 0
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    puts "FAIL: check_power_grid -net $net: $message"
    incr failures
  } else {
    puts "checks: $net grid connected from its bump pads"
  }
}
if {$failures} { exit 1 }
