# After the clock tree: hang the memories on the register tree, time the ports against the built
# tree as it stands after its slew and balance steps, then repair setup and hold at both corners and legalize.

source $::env(DPE_ROOT)/flow/memory_clock.tcl

# Each memory clock pin is driven like the leaf net nearest to it among those that a tree buffer drives, that
# clock registers, and that reach the clk port through buffers only (no clock gate, no inverter)
proc driver_of {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return $it }
  }
  return ""
}
proc ungated_from_clk {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} { return 1 }
      }
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    set input ""
    foreach it [[$driver getInst] getITerms] {
      if {[$it isInputSignal]} { set input $it }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output ""
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal]} { set output $it }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set registers 0
  foreach sink [$net getITerms] {
    set master [[[$sink getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} { incr registers }
  }
  if {$registers == 0 || ![ungated_from_clk $net]} continue
  lassign [$output getAvgXY] found x y
  lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} {
  error "post_cts: no ungated leaf net of the clk tree found"
}
puts "post_cts: [llength $leaves] ungated leaf nets of the clk tree"
foreach entry $::dpe_memory_clock_pins {
  lassign $entry iterm root
  if {$root ne "clk"} {
    error "post_cts: [[$iterm getInst] getName] was clocked by '$root', not clk"
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  # The pins sit on the memory's west or east edge; take the edge's middle
  set px [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  drive_memory_clock $iterm $best
  puts [format "post_cts: %s/%s beside the feed of %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(DPE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(DPE_ROOT)/flow/ring_clock.tcl
estimate_parasitics -placement
source $::env(DPE_ROOT)/flow/clock_slew.tcl
estimate_parasitics -placement
source $::env(DPE_ROOT)/flow/clock_balance.tcl
# The slew and balance steps edited the tree after the constraints were read: read them again, so that the port
# budgets count from the register nearest the mean arrival of the tree that the repairs time against
# (flow/port_budgets.tcl)
source $::env(DPE_ROOT)/flow/port_budgets.tcl
estimate_parasitics -placement
dpe_read_port_budgets $::env(DPE_FLOW_SDC) "after the tree" {estimate_parasitics -placement}
report_clock_skew -setup
report_tns
report_wns

# Bound the setup passes: at 150,000 cells an unbounded run gained 70 ps in 20 minutes
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 600 -verbose
repair_timing -hold -hold_margin 10 -verbose
source $::env(DPE_ROOT)/flow/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
