# Trial, not part of the flow: leaf-level clock skew trim on a tree database
#
# Reads DPE_STAGE at DPE_CORNER (normally 4_cts at SS) from FLOW_RESULTS with the flow's constraints and
# placement parasitics, then trims each leaf net of clk towards the median arrival for DPE_CLOCK_TRIM_ROUNDS
# rounds and prints the arrival range after each, one step a leaf a round:
#
#   late leaf, driven by a buffer that drives nothing but sinks: a size up the buffer ladder, and for a
#     memory's own clock buffer at the top of the ladder, its feed taken once from one level up;
#   early leaf of that kind: a size down the ladder, undone if a sink's slew then passes the limit, and below
#     the ladder's floor or after such an undo, a delay buffer in front of it;
#   early sinks on a net that a gate, a port or a trunk buffer drives: a delay buffer of their own.
#
# The database is not written. Its results on run P's tree
# are in runs/tree-skew-p.rst: it removes the early tail but not the late one, which the trunk sets.
#
#   DPE_ROOT=$PWD DPE_STAGE=4_cts DPE_CORNER=SS FLOW_RESULTS=build/flow/results/asap7/dpe/base \
#     openroad -no_init -no_splash -exit -threads 1 scripts/clock_trim_trial.tcl

source $::env(DPE_ROOT)/flow/load_corner.tcl
set ::clock_tree_built 1
read_sdc $::env(DPE_ROOT)/constraints/dpe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set trim_window [expr {[info exists ::env(DPE_CLOCK_TRIM_WINDOW)] ? $::env(DPE_CLOCK_TRIM_WINDOW) : 20.0}]
set trim_rounds [expr {[info exists ::env(DPE_CLOCK_TRIM_ROUNDS)] ? $::env(DPE_CLOCK_TRIM_ROUNDS) : 8}]
set trim_slew_limit [expr {[info exists ::env(DPE_CLOCK_SLEW_LIMIT)] ? $::env(DPE_CLOCK_SLEW_LIMIT) : 55.0}]
set trim_ladder {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set trim_delay_cell BUFx4_ASAP7_75t_L

# Sinks of clk by net: {iterm late_arrival slew pin}; fails on a sink without an arrival
proc trim_sinks {} {
  set by_net [dict create]
  foreach cell [all_registers -clock clk] {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "clock_trim: no arrival at [get_full_name $pin]"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend by_net [$net getName] [list $iterm $arrival $slew $pin]
    }
  }
  return $by_net
}

proc trim_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The driver instance of a net, or "" for a port or an undriven net
proc trim_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# A leaf buffer drives sinks only: no other buffer or gate hangs on its net
proc trim_pure_leaf {net} {
  set driver [trim_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
  foreach it [$net getITerms] {
    if {[$it getInst] eq $driver} continue
    set master [[$it getInst] getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} { return 0 }
  }
  return 1
}

proc trim_size {inst} {
  regexp {^(BUFx[0-9]+f?)_} [[$inst getMaster] getName] -> size
  return [lsearch -exact $::trim_ladder $size]
}

proc trim_resize {inst step} {
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set cell "[lindex $::trim_ladder $step]_ASAP7_75t_$vt"
  # The resizer's replace_cell stops with EST-0104 here; the database's own swap keeps the timer informed
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc trim_report {label by_net} {
  set arrivals {}
  set worst_slew 0.0
  set first {}
  set last {}
  dict for {name sinks} $by_net {
    foreach sink $sinks {
      set arrival [lindex $sink 1]
      lappend arrivals $arrival
      if {[lindex $sink 2] > $worst_slew} { set worst_slew [lindex $sink 2] }
      if {$first eq "" || $arrival < [lindex $first 0]} { set first [list $arrival [get_full_name [lindex $sink 3]] $name] }
      if {$last eq "" || $arrival > [lindex $last 0]} { set last [list $arrival [get_full_name [lindex $sink 3]] $name] }
    }
  }
  puts [format "clock_trim: %s: earliest %.1f ps at %s (net %s), latest %.1f ps at %s (net %s)" $label {*}$first {*}$last]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_trim: %s: %d sinks, arrival %.1f to %.1f ps (skew %.1f), median %.1f, worst sink slew %.1f ps" \
    $label [llength $arrivals] $low $high [expr {$high - $low}] [trim_median $arrivals] $worst_slew]
  return [list $low $high [trim_median $arrivals]]
}

set block [ord::get_db_block]
set trim_buffers 0
set trim_resized 0
set trim_undone 0
array set trim_no_shrink {}
array set trim_lifted {}
array set trim_shrunk {}
set by_net [trim_sinks]
trim_report "before" $by_net
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set arrivals {}
  dict for {name sinks} $by_net {
    foreach sink $sinks { lappend arrivals [lindex $sink 1] }
  }
  set centre [trim_median $arrivals]

  # Undo last round's shrinks that took a sink over the slew limit
  set undos {}
  foreach name [array names trim_shrunk] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach sink [dict get $by_net [$net getName]] {
      if {[lindex $sink 2] > $worst} { set worst [lindex $sink 2] }
    }
    if {$worst > $trim_slew_limit} {
      lappend undos [list trim_resize $inst [expr {[trim_size $inst] + 1}]]
      set trim_no_shrink($name) 1
      incr trim_undone
    }
  }
  array unset trim_shrunk

  # Buffer insertion needs consistent parasitics, so the round inserts its buffers before it resizes or moves
  set inserts {}
  set edits $undos
  set changes 0
  dict for {name sinks} $by_net {
    set net [$block findNet $name]
    set late [tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 1}]]
    set early [tcl::mathfunc::min {*}[lmap s $sinks {lindex $s 1}]]
    set driver [trim_driver $net]
    set pure [trim_pure_leaf $net]
    if {$late > $centre + $trim_window && $pure} {
      set step [trim_size $driver]
      if {$step >= 0 && $step < [llength $trim_ladder] - 1 && ![info exists trim_no_shrink([$driver getName])]} {
        lappend edits [list trim_resize $driver [expr {$step + 1}]]
        incr trim_resized
        incr changes
        continue
      }
      # A memory's own clock buffer at the top of the ladder, whose feed runs from the leaf level to the
      # memory's edge: fed once from one level up
      if {![string match clkmem_* [$driver getName]] || [info exists trim_lifted([$driver getName])]} continue
      set input [$driver findITerm A]
      set parent [trim_driver [$input getNet]]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
      set upper [[$parent findITerm A] getNet]
      if {$upper eq "NULL" || [trim_driver $upper] eq ""} continue
      lappend edits [list $input disconnect] [list $input connect $upper]
      set trim_lifted([$driver getName]) 1
      incr changes
    } elseif {$early < $centre - $trim_window} {
      if {$pure} {
        set step [trim_size $driver]
        if {$step > 0 && ![info exists trim_no_shrink([$driver getName])]} {
          lappend edits [list trim_resize $driver [expr {$step - 1}]]
          set trim_shrunk([$driver getName]) 1
          incr trim_resized
          incr changes
          continue
        }
        # Floor of the ladder, or shrinking broke the slew: delay in front of the leaf buffer
        set input [$driver findITerm A]
        lassign [$input getAvgXY] found x y
        lappend inserts [list insert_buffer -buffer_cell $trim_delay_cell -net [get_nets [[$input getNet] getName]] \
          -load_pins [get_pins [$driver getName]/A] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clktrim_$trim_buffers -net_name clktrim_net]
      } else {
        # Early sinks on a gate's, a port's or a trunk buffer's net: a delay buffer of their own
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
          lassign $sink iterm arrival slew pin
          if {$arrival >= $centre - $trim_window} continue
          lappend pins $pin
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $pins]
        lappend inserts [list insert_buffer -buffer_cell [expr {$count > 4 ? "BUFx6f_ASAP7_75t_L" : $trim_delay_cell}] \
          -net [get_nets $name] -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
          -buffer_name clktrim_$trim_buffers -net_name clktrim_net]
      }
      incr trim_buffers
      incr changes
    }
  }
  foreach command $inserts { {*}$command }
  foreach command $edits { {*}$command }
  estimate_parasitics -placement
  set by_net [trim_sinks]
  lassign [trim_report "round $round, $changes changes" $by_net] low high
  if {$changes == 0} break
}
# Undo the last round's shrinks that took a sink over the slew limit
set undone_last 0
foreach name [array names trim_shrunk] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  foreach sink [dict get $by_net [$net getName]] {
    if {[lindex $sink 2] > $trim_slew_limit} {
      trim_resize $inst [expr {[trim_size $inst] + 1}]
      incr trim_undone
      incr undone_last
      break
    }
  }
}
if {$undone_last > 0} {
  estimate_parasitics -placement
  set by_net [trim_sinks]
  trim_report "after $undone_last last undos" $by_net
}
puts "clock_trim: $trim_resized resized, $trim_undone undone for slew, $trim_buffers delay buffers, [array size trim_lifted] memory clock buffers fed one level up"
