# Timing ECO on the routed database by threshold-voltage swaps alone
#
# ASAP7's L, R and SL flavors of a cell share their outline and pin shapes; only the threshold implant layer of
# the cell differs. A swap between flavors therefore moves no pin and needs no new wire, where any other repair
# on this routed block needs a detailed route that has not fitted the machine (runs/eco-p.rst). This stage:
#
#   1. reads the routed, filled database (5_3_fillcell.odb) at SS and FF with extracted parasitics;
#      Each extraction reads the constraints again, so that the port budgets count from the register nearest
#      the mean clock arrival of the tree and parasitics as they then stand, as sign-off's do on the finished
#      block (flow/port_budgets.tcl);
#   2. trims the clk tree's skew by flavor swaps of its leaf buffers and the buffers above them
#      (flow/clock_vt_trim.tcl), extracting again after each round;
#   3. keeps the clock tree's buffers and gates out of every later swap (flow/clock_protect.tcl);
#   4. swaps to SL the driver of every net with a pin over its slew limit at SS, flops included;
#   5. swaps to SL every L or R cell on each path under the setup margin (5 ps) at SS;
#   6. puts back the old flavor of any swapped cell on a path under the hold margin (2 ps) at SS or FF, the
#      trimmed clock buffers on its launch and capture clock paths included, and then slows one data-path cell
#      with setup to spare on each path still under it by one flavor step;
#   7. checks that every cell kept its place and that each swap kept the outline and every pin shape of the
#      cell (same_footprint fails the stage otherwise), and writes the list of swaps, which
#      flow/eco_swap_apply.tcl makes on the routed database in a session of its own and writes as 5_route.odb.
#
# On run S's routed block (scratch runs of this stage) the trim took the clk sinks' spread at SS from 122.7 to
# 92.8 ps with 132 buffers; the hold step put one of them back for a capture register (103.5 ps at the end) and
# slowed one port buffer (hold +1.0 to +3.1 ps); a new session with the 868 swaps read +6.0 ps of setup (run T's
# stage without the trim: +5.4 and +1.0 ps with 642). The early end there is four split leaf buffers that no
# flavor step moves far enough.
#
# The database's wires are not touched: dbInst swapMaster changes the master only. The stage fails if a swap
# would change a footprint, if a pin of the slew report cannot be found, if a cell was added, removed or moved,
# or if the session ends with a hold miss that was not there before it. Slew misses that a driver swap does not
# cure are printed and left: they need buffers, and so a route.

set eco_db 5_3_fillcell.odb
set started [clock seconds]
source $::env(DPE_ROOT)/flow/eco_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin [expr {[info exists ::env(DPE_ECO_SETUP_MARGIN)] ? $::env(DPE_ECO_SETUP_MARGIN) : 5}]

extract_both eco_before
report_both "before the swaps"
proc report_input_ports {label} {
  lassign [dpe_worst_input_port_setup slow] slack start end
  puts [format "eco: worst input-port setup path at SS %s: %.1f ps, %s to %s" $label $slack $start $end]
}
report_input_ports "before the swaps"
set hold_before [expr {[worst_path_slack min] * 1e-12}]

source $::env(DPE_ROOT)/flow/eco_footprint.tcl

# Swap an instance to a flavor (L, R or SL); returns 1 if it changed. Remembers the first master of each cell.
array set first_master {}
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}
proc swap_flavor {inst flavor} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $name -> stem old]} { return 0 }
  if {$old eq $flavor} { return 0 }
  set target [$::db findMaster $stem$flavor]
  if {$target eq "NULL"} { error "eco_swap: no master $stem$flavor" }
  if {![same_footprint $master $target]} {
    error "eco_swap: $name and $stem$flavor differ in outline or pins, $inst [$inst getName] not swapped"
  }
  if {![info exists ::first_master([$inst getName])]} {
    set ::first_master([$inst getName]) $name
  }
  $inst swapMaster $target
  return 1
}

# Pins over their slew limit at a corner, parsed from the checker's own report
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Clock skew: the tree's own flavor trim, before the data-path swaps see its arrivals. The timer keeps the
# extracted parasitics across a swap between flavors, which have the same pins; the extraction after each round
# makes sure of that at the cost of a minute or two. It runs before the tree is set dont_touch for the
# data-path swaps.
source $::env(DPE_ROOT)/flow/clock_vt_trim.tcl
set clock_window [expr {[info exists ::env(DPE_CLOCK_VT_WINDOW)] ? $::env(DPE_CLOCK_VT_WINDOW) : 40}]
set clock_trimmed [dpe_clock_vt_trim $clock_window 4 swap_flavor {extract_both eco_trim}]
puts "eco_swap: clock trim moved [dict size $clock_trimmed] buffers"
dict for {name direction} $clock_trimmed {
  puts "eco_swap: clock trim $name $direction, $first_master($name) to [[[$block findInst $name] getMaster] getName]"
}
report_both "after the clock trim"

source $::env(DPE_ROOT)/flow/clock_protect.tcl
set clock_cells [dpe_protect_clock]
set clock_names [dict create]
foreach inst $clock_cells { dict set clock_names [$inst getName] 1 }

# Slew: the driver of each net with a pin over the limit goes to SL, in rounds until no pin is over or no
# driver is left to swap
# The timer's names escape the brackets of bus bits; the slew report prints them plain
proc find_sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "NULL"} { error "eco_swap: pin $name of the slew report not found" }
  return $pin
}
# The cells that drive the net of a pin (none if a port drives it)
proc net_drivers {pin_name} {
  set iterm [sta::sta_to_db_pin [find_sta_pin $pin_name]]
  if {$iterm eq "NULL"} { error "eco_swap: $pin_name is not a cell pin" }
  if {[$iterm isOutputSignal]} { return [list [$iterm getInst]] }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco_swap: $pin_name has no net" }
  set drivers {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { lappend drivers [$it getInst] }
  }
  return $drivers
}

set unresolved {}
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators slow]
  puts "eco_swap: slew round $round, [dict size $violators] pins over the limit at SS"
  if {[dict size $violators] == 0} break
  set swapped 0
  set unresolved {}
  foreach pin [dict keys $violators] {
    set drivers [net_drivers $pin]
    if {[llength $drivers] == 0} {
      lappend unresolved "$pin (driven by a port)"
      continue
    }
    foreach inst $drivers {
      set inst_name [$inst getName]
      if {[dict exists $clock_names $inst_name]} {
        lappend unresolved "$pin (clock cell $inst_name)"
        continue
      }
      if {[swap_flavor $inst SL]} {
        incr swapped
        puts "eco_swap: slew $pin [dict get $violators $pin], driver $inst_name to [[$inst getMaster] getName]"
      } else {
        lappend unresolved "$pin (driver $inst_name already [[$inst getMaster] getName])"
      }
    }
  }
  if {$swapped == 0} break
}
set left [slew_violators slow]
puts "eco_swap: [dict size $left] pins over the slew limit at SS after the driver swaps"
foreach pin [dict keys $left] {
  puts "eco_swap: still over: $pin [dict get $left $pin]"
}
foreach item [lsort -unique $unresolved] {
  puts "eco_swap: not swapped: $item"
}

# Setup: every L or R cell on a path under the margin at SS goes to SL, in rounds. The resizer's own Vt-swap
# move (repair_timing -sequence vt_swap) stopped this session with a segmentation fault in the global router's
# callback on its first swap, so the swaps are made here, one path at a time.
proc setup_swap_round {margin} {
  set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set swapped 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::clock_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
      incr swapped [swap_flavor $inst SL]
    }
  }
  return [list [llength $path_ends] $swapped]
}
for {set round 1} {$round <= 8} {incr round} {
  lassign [setup_swap_round $setup_margin] endpoints swapped
  puts "eco_swap: setup round $round, $endpoints endpoints under $setup_margin ps at SS, $swapped cells to SL, worst path now [format %.1f [worst_path_slack max]] ps"
  if {$endpoints == 0 || $swapped == 0} break
}
report_both "after the setup swaps"
# The tree is released before the hold step, which may put back the clock trim's swaps
dpe_release_clock $clock_cells

# Hold: put back the old flavor of swapped cells on hold paths under the margin at either corner, in rounds.
# The margin covers the difference between this extraction and sign-off's (1.0 ps here against 2.8 ps there on
# run S's worst hold path).
set hold_margin [expr {[info exists ::env(DPE_ECO_HOLD_MARGIN)] ? $::env(DPE_ECO_HOLD_MARGIN) : 2}]
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set reverted 0
  # The paths' pins are taken first: a timing query between them can free the path ends
  set pin_lists {}
  foreach path $paths { lappend pin_lists [[$path path] pins] }
  foreach pins $pin_lists {
    # A path's pins run from its endpoint back to the clock port, its launch clock path included; the capture
    # register's clock pin and the buffers above it give the capture side's trimmed buffers
    set cells {}
    set end_pin [lindex $pins 0]
    set end_clock_pins {}
    if {[sta::sta_to_db_pin $end_pin] ne "NULL"} {
      set end_clock_pins [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_clock == 1"]
    }
    foreach clock_pin $end_clock_pins {
      set inst [dpe_vt_trim::driver_of [sta::sta_to_db_pin $clock_pin]]
      for {set level 0} {$inst ne "" && $level < 3} {incr level} {
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set inst [dpe_vt_trim::driver_of $input]
      }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} { lappend cells [$iterm getInst] }
    }
    foreach inst $cells {
      set inst_name [$inst getName]
      if {![info exists first_master($inst_name)]} continue
      if {[[$inst getMaster] getName] ne $first_master($inst_name)} {
        regexp {_(L|R|SL)$} $first_master($inst_name) -> flavor
        swap_flavor $inst $flavor
        incr reverted
      }
    }
  }
  puts "eco_swap: hold round $round, [llength $paths] endpoints under $hold_margin ps, $reverted swaps put back"
  if {$reverted == 0} break
}

# Hold that the put-backs leave: one data-path cell of each path under the margin one flavor step slower (SL to
# L, L to R), the cell with the most setup slack at its output, and only where that is at least the setup guard
# (25 ps) and its output slew under 250 ps. Clock cells and memories keep their flavor. Run U5's global route
# ended at -0.1 ps of hold after its legalization, where run S's ended at +6.3 ps, and this ECO adds no buffer.
set setup_guard [expr {[info exists ::env(DPE_ECO_HOLD_SETUP_GUARD)] ? $::env(DPE_ECO_HOLD_SETUP_GUARD) : 25}]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set slowed 0
  set chosen [dict create]
  set pin_lists {}
  foreach path $paths { lappend pin_lists [[$path path] pins] }
  foreach pins $pin_lists {
    set best ""
    set best_slack 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_names $name] || [[$inst getMaster] isBlock] || [dict exists $chosen $name]} continue
      if {![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} continue
      # An output on no setup path (an infinite slack) is left alone
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slack] || ![string is double -strict $slew]} continue
      if {$slack < $setup_guard || $slew > 250} continue
      if {$best eq "" || $slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} continue
    regexp {_ASAP7_75t_(SL|L)$} [[$best getMaster] getName] -> flavor
    dict set chosen [$best getName] 1
    incr slowed [swap_flavor $best [dict get {SL L L R} $flavor]]
  }
  puts "eco_swap: hold slowing round $round, [llength $paths] endpoints under $hold_margin ps, $slowed cells one flavor slower, worst hold path now [format %.1f [worst_path_slack min]] ps, setup [format %.1f [worst_path_slack max]] ps"
  if {$slowed == 0} break
}
# The hold step may have put back trimmed clock buffers. Extract and read the constraints once more, so that the
# last reports time the ports from the register nearest the mean of the tree as it is written.
extract_both eco_after

# Every cell in its place; count the swaps by flavor
set swaps [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)]} { error "eco_swap: cell $name was added" }
  if {$place_before($name) ne [list [$inst getLocation] [$inst getOrient]]} { error "eco_swap: cell $name moved" }
  if {[info exists first_master($name)] && $first_master($name) ne [[$inst getMaster] getName]} {
    regexp {_(L|R|SL)$} $first_master($name) -> from
    regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> to
    dict incr swaps "$from to $to"
  }
}
if {[llength [$block getInsts]] != [array size place_before]} { error "eco_swap: cells were removed" }
puts "eco_swap: swaps kept: $swaps"
report_both "after the stage"
report_input_ports "after the stage"
dpe_clock_vt_spread "after the stage"
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -digits 1
set hold_after [expr {[worst_path_slack min] * 1e-12}]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "eco_swap: hold at FF fell from $hold_before to $hold_after"
}
# The list of swaps; flow/eco_swap_apply.tcl makes them on the routed database as it was read. This session's
# database is not written: the extraction rewrites every net's wire in its own order, and a database written
# after it lost the router's patch shapes in the DEF and GDS (run T's first GDS: 6 shapes on M2 missing, found
# by the sign-off command's lvs check).
set list [open $results/5_4_eco_swaps.txt w]
set count 0
foreach name [lsort [array names first_master]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ne $first_master($name)} {
    puts $list [list $name $first_master($name) $master]
    incr count
  }
}
close $list
puts "eco_swap: wrote $count swaps to 5_4_eco_swaps.txt in [expr {[clock seconds] - $started}] s"
