# Leaf trim of the clk tree at global route
#
# On run T's routed block the clk sinks spread from 329.4 to 452.1 ps at SS (122.7 ps against the plan's 50 ps
# budget), while 21,009 of the 21,207 sinks lay within 395 to 442 ps. The ends were four registers that
# flow/clock_slew.tcl had moved to a buffer of their own, fed from a net two levels above their leaves (329.4 to
# 349.5 ps), the leaves of a few gated branches (the keystream recirculation branch from 382.8 ps), and the tag
# memory's clock buffer (452.1 ps). The tree step balances whole branches with placement estimates only
# (flow/clock_balance.tcl); these leaves are set after it, and global-route parasitics show them as the routed
# block does (runs/route-s.rst, runs/clock-trim.rst).
#
# dpe_clock_trim trims each clk leaf net towards the median sink arrival, one step a leaf a round:
#
#   late leaf whose buffer drives only sinks: one size up the buffer ladder, and at its top the trunk buffer
#     above one size up; a memory's clock buffer is never delayed (raising the drivers of late nets that also
#     feed other buffers took the latest sink from 469.5 to 476.7 ps in a trial);
#   early leaf of that kind: one size down the ladder, undone if a sink's clock slew then passes the limit;
#     more than twice the window early, at the ladder's floor or after such an undo, a delay buffer in front
#     of the leaf buffer;
#   early sinks on a net that a gate or a trunk buffer drives: a delay buffer of their own.
#
# It expects propagated clocks and parasitics, and calls ESTIMATE after each round's edits. The new buffers'
# nets are marked as clock nets. It returns the number of edits and fails on a clk sink without an arrival.

namespace eval dpe_trim {
  variable window [expr {[info exists ::env(DPE_CLOCK_TRIM_WINDOW)] ? $::env(DPE_CLOCK_TRIM_WINDOW) : 18.0}]
  variable rounds [expr {[info exists ::env(DPE_CLOCK_TRIM_ROUNDS)] ? $::env(DPE_CLOCK_TRIM_ROUNDS) : 10}]
  variable slew_limit [expr {[info exists ::env(DPE_CLOCK_SLEW_LIMIT)] ? $::env(DPE_CLOCK_SLEW_LIMIT) : 55.0}]
  variable ladder {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  variable delay_cell BUFx4_ASAP7_75t_L
  variable serial 0
}

# Sinks of clk by net: {iterm late_arrival slew pin}
proc dpe_trim::sinks {} {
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
      if {$net eq "NULL"} {
        error "clock_trim: [get_full_name $pin] is on no net"
      }
      dict lappend by_net [$net getName] [list $iterm $arrival $slew $pin]
    }
  }
  if {[dict size $by_net] == 0} {
    error "clock_trim: no clk sink found"
  }
  return $by_net
}

proc dpe_trim::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc dpe_trim::driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# A leaf buffer drives sinks only: no other buffer or gate hangs on its net
proc dpe_trim::pure_leaf {net} {
  set driver [driver $net]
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

proc dpe_trim::size {inst} {
  variable ladder
  if {![regexp {^(BUFx[0-9]+f?)_} [[$inst getMaster] getName] -> size]} { return -1 }
  return [lsearch -exact $ladder $size]
}

proc dpe_trim::resize {inst step} {
  variable ladder
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set master [[ord::get_db] findMaster "[lindex $ladder $step]_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    error "clock_trim: no [lindex $ladder $step] in flavor $vt"
  }
  # The resizer's replace_cell stops with EST-0104 here; the database's own swap keeps the timer informed
  $inst swapMaster $master
}

# Put a buffer of CELL at X Y (DBU) between NET and the load pins ITERMS. The database's own edits are used, as
# in flow/clock_slew.tcl: insert_buffer stopped with EST-0104 (inconsistent parasitics) in a trial on run T's
# global route once a leaf buffer resized in an earlier round took a delay buffer. The detailed placement of
# the global-route stage legalizes the new buffers.
proc dpe_trim::insert {net iterms cell x y} {
  variable serial
  set block [ord::get_db_block]
  while {[$block findInst clktrim_$serial] ne "NULL" || [$block findNet clktrim_net_$serial] ne "NULL"} {
    incr serial
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_trim: no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master clktrim_$serial]
  set branch [odb::dbNet_create $block clktrim_net_$serial]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr serial
  return $buffer
}

proc dpe_trim::report {label by_net} {
  set arrivals {}
  set worst_slew 0.0
  set first {}
  set last {}
  dict for {name sinks} $by_net {
    foreach sink $sinks {
      set arrival [lindex $sink 1]
      lappend arrivals $arrival
      if {[lindex $sink 2] > $worst_slew} { set worst_slew [lindex $sink 2] }
      if {$first eq "" || $arrival < [lindex $first 0]} { set first [list $arrival [get_full_name [lindex $sink 3]]] }
      if {$last eq "" || $arrival > [lindex $last 0]} { set last [list $arrival [get_full_name [lindex $sink 3]]] }
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_trim: %s: %d sinks, arrival %.1f to %.1f ps (skew %.1f), median %.1f, worst sink slew %.1f ps" \
    $label [llength $arrivals] $low $high [expr {$high - $low}] [median $arrivals] $worst_slew]
  puts [format "clock_trim: %s: earliest %.1f ps at %s, latest %.1f ps at %s" $label {*}$first {*}$last]
  return [list $low $high]
}

proc dpe_clock_trim {estimate} {
  set window $dpe_trim::window
  set block [ord::get_db_block]
  set buffers 0
  set resized 0
  set undone 0
  array set no_shrink {}
  array set shrunk {}
  array set raised {}
  set trunks 0
  set by_net [dpe_trim::sinks]
  dpe_trim::report "before" $by_net
  for {set round 1} {$round <= $dpe_trim::rounds} {incr round} {
    set arrivals {}
    dict for {name sinks} $by_net {
      foreach sink $sinks { lappend arrivals [lindex $sink 1] }
    }
    set centre [dpe_trim::median $arrivals]

    # Undo last round's shrinks that took a sink over the slew limit
    set edits {}
    foreach name [array names shrunk] {
      set inst [$block findInst $name]
      set worst 0.0
      foreach sink [dict get $by_net [[[$inst findITerm Y] getNet] getName]] {
        if {[lindex $sink 2] > $worst} { set worst [lindex $sink 2] }
      }
      if {$worst > $dpe_trim::slew_limit} {
        lappend edits [list dpe_trim::resize $inst [expr {[dpe_trim::size $inst] + 1}]]
        set no_shrink($name) 1
        incr undone
      }
    }
    array unset shrunk
    array unset raised
    # Buffer insertion needs consistent parasitics, so a round inserts its buffers before it resizes
    set inserts {}
    set changes 0
    dict for {name sinks} $by_net {
      set net [$block findNet $name]
      set late [tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 1}]]
      set early [tcl::mathfunc::min {*}[lmap s $sinks {lindex $s 1}]]
      set driver [dpe_trim::driver $net]
      set pure [dpe_trim::pure_leaf $net]
      if {$late > $centre + $window && $pure} {
        set step [dpe_trim::size $driver]
        if {$step >= 0 && $step < [llength $dpe_trim::ladder] - 1} {
          lappend edits [list dpe_trim::resize $driver [expr {$step + 1}]]
          incr resized
          incr changes
          continue
        }
        # At the top of the ladder the net above is slow: its driver, a trunk buffer, one size up, once a
        # round. Its other leaves then come earlier and are trimmed in the next rounds. (Feeding a memory's clock
        # buffer from one level up instead took the tag memory from 474.8 to 396.4 ps in a trial, too far.)
        set parent [dpe_trim::driver [[$driver findITerm A] getNet]]
        if {$parent eq "" || [info exists raised([$parent getName])]} continue
        set step [dpe_trim::size $parent]
        if {$step < 0 || $step >= [llength $dpe_trim::ladder] - 1} continue
        set raised([$parent getName]) 1
        lappend edits [list dpe_trim::resize $parent [expr {$step + 1}]]
        incr resized
        incr trunks
        incr changes
      } elseif {$early < $centre - $window && ![string match clkmem_* [$driver getName]]} {
        if {$pure} {
          # Small misses step down the ladder, large ones take a delay buffer at once
          set step [dpe_trim::size $driver]
          if {$step > 0 && ![info exists no_shrink([$driver getName])] && $early >= $centre - 2 * $window} {
            lappend edits [list dpe_trim::resize $driver [expr {$step - 1}]]
            set shrunk([$driver getName]) 1
            incr resized
            incr changes
            continue
          }
          # Floor of the ladder, or shrinking broke the slew: delay in front of the leaf buffer
          set input [$driver findITerm A]
          lassign [$input getAvgXY] found x y
          lappend inserts [list [$input getNet] [list $input] $dpe_trim::delay_cell $x $y]
        } else {
          # Early sinks on a gate's or a trunk buffer's net: a delay buffer of their own
          set pins {}
          set sum_x 0
          set sum_y 0
          foreach sink $sinks {
            lassign $sink iterm arrival slew pin
            if {$arrival >= $centre - $window} continue
            lappend pins $iterm
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
          }
          set count [llength $pins]
          lappend inserts [list $net $pins [expr {$count > 4 ? "BUFx6f_ASAP7_75t_L" : $dpe_trim::delay_cell}] \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        incr changes
      }
    }
    foreach insert $inserts {
      lassign $insert net iterms cell x y
      set buffer [dpe_trim::insert $net $iterms $cell $x $y]
      if {$round == $dpe_trim::rounds} {
        puts "clock_trim: round $round: [$buffer getName] ($cell) on [$net getName] before [llength $iterms] pins"
      }
      incr buffers
    }
    foreach command $edits {
      if {$round == $dpe_trim::rounds} {
        puts "clock_trim: round $round: [lindex $command 0] [[lindex $command 1] getName] [lrange $command 2 end]"
      }
      {*}$command
    }
    {*}$estimate
    set by_net [dpe_trim::sinks]
    dpe_trim::report "round $round, $changes changes" $by_net
    if {$changes == 0} break
  }
  # Undo the last round's shrinks that took a sink over the slew limit
  set undone_last 0
  foreach name [array names shrunk] {
    set inst [$block findInst $name]
    foreach sink [dict get $by_net [[[$inst findITerm Y] getNet] getName]] {
      if {[lindex $sink 2] > $dpe_trim::slew_limit} {
        dpe_trim::resize $inst [expr {[dpe_trim::size $inst] + 1}]
        incr undone
        incr undone_last
        break
      }
    }
  }
  if {$undone_last > 0} {
    {*}$estimate
    set by_net [dpe_trim::sinks]
    dpe_trim::report "after $undone_last last undos" $by_net
  }
  puts "clock_trim: $resized resized, $undone undone for slew, $buffers delay buffers ($trunks of the resizes on trunk buffers)"
  return [expr {$resized + $buffers}]
}
