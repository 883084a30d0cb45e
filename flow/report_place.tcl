# Placement timing and utilization

set mode $::env(DPE_MODE)
source $::env(DPE_ROOT)/flow/load_ss.tcl
read_sdc $::env(DPE_ROOT)/constraints/dpe_$mode.sdc
estimate_parasitics -placement

# Worst and total negative setup slack of each capture clock at SS
if {[info exists ::env(DPE_STAGE)]} {
  puts "mode $mode, corner SS, database $::env(DPE_STAGE)"
} else {
  puts "mode $mode, corner SS, after global placement"
}
set worst [dict create clk 1e30 ring_clk 1e30]
set total [dict create clk 0.0 ring_clk 0.0]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set name [get_name $clock]
  set slack [get_property $path slack]
  if {$slack < [dict get $worst $name]} { dict set worst $name $slack }
  if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }

  # Group failing endpoints by register, bits and cell suffix dropped
  if {$slack < 0} {
    set register [get_full_name [get_property $path endpoint]]
    regsub {/[^/]*$} $register {} register
    regsub {\$.*$} $register {} register
    regsub -all {\[[0-9]+\]} $register {} register
    if {![dict exists $failing $register]} { dict set failing $register [list 0 1e30] }
    lassign [dict get $failing $register] count low
    dict set failing $register [list [incr count] [expr {min($low, $slack)}]]
  }
}
foreach clock {clk ring_clk} {
  puts [format "  %s WNS %.1f ps, TNS %.1f ps" $clock [dict get $worst $clock] [dict get $total $clock]]
}
set groups [lsort -real -index 2 [lmap {register entry} $failing {list $register {*}$entry}]]
set endpoints 0
foreach group $groups { incr endpoints [lindex $group 1] }
puts "  failing endpoints $endpoints in [llength $groups] registers; worst 20:"
foreach group [lrange $groups 0 19] {
  lassign $group register count low
  puts [format "    %8.1f ps %6d  %s" $low $count $register]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1

# Cells and area
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} [$master getName]]} continue
  incr cells
  if {[regexp {_SL$} [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "  cells %d, cell area %.1f um2, memories %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts [format "  utilization %.1f%% of the core, %.1f%% of the area left by the memories, SLVT %.1f%% of cells" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}] \
  [expr {100.0 * $slvt / $cells}]]
