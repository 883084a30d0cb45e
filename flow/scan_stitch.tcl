# Scan chain stitching

source $::env(DPE_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set core_chains 7
set ring_chain 7

# Sort the scan flops by clock
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set root [scan::clock_root [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend by_clock $root $inst
}

# Return the flops ordered up the west half of their area and down the east half
proc snake {insts} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Cut the core flops into vertical strips of equal count, west to east
set core_flops {}
foreach inst [dict get $by_clock clk] {
  lappend core_flops [list $inst [lindex [$inst getLocation] 0]]
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] { lindex $entry 0 }]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [snake [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [snake [dict get $by_clock ring_clk]]

# Drop a net and the tie or buffer that drove it once nothing reads it
proc drop_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
  }
  if {$readers > 0} return
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_dangling $input }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out
dict for {chain insts} $chains {
  if {![llength $insts]} { error "scan_stitch: chain $chain is empty" }
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach inst $insts {
    [$inst findITerm SI] connect $source
    set output_pin [$inst findITerm QN]
    set source [$output_pin getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output_pin connect $source
    }
    incr index
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $source
  drop_dangling $old
  puts "scan_stitch: chain $chain has [llength $insts] flops"
}

# Join the buffers that timing-driven placement added to the supplies
global_connect
