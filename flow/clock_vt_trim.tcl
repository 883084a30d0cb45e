# Flavor trim of the clk tree on the routed database
#
# The leaf trim at global route (flow/clock_trim.tcl) sizes and adds buffers, which a routed block cannot take
# without a detailed route of the changed nets. ASAP7's R, L and SL flavors of a buffer share outline and pin
# shapes (flow/eco_footprint.tcl), so a flavor swap changes a buffer's delay and no wire. The tree is built in L;
# one step to SL speeds a buffer, one step to R slows it.
#
# dpe_clock_vt_trim takes the clk sinks (register and memory clock pins, clock gates left out, as the clock report
# counts them) with the session's parasitics at their late rising arrival, and in each round moves every sink
# outside a window of WINDOW ps about the median towards it:
#
#   a late sink: its leaf buffer one step faster (R to L, L to SL), or, where the leaf cannot move, the buffer
#     above it, if every sink below that buffer is later than the median;
#   an early sink: the same one step slower (SL to L, L to R), with every sink below the buffer earlier than the
#     median.
#
# A buffer moves in one direction only and at most two steps. Clock gates keep their flavor: their enable checks
# would move with them. The procedure calls SWAP (a command taking an instance and a flavor, returning 1 if the
# master changed) for each edit, so that the caller keeps its list of swaps, and REFRESH, where given, after each
# round (a session with estimated parasitics must estimate the swapped buffers' nets again). It returns a dict of
# the buffers that it moved, by name, with the direction, and fails on a sink without an arrival.

namespace eval dpe_vt_trim {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

proc dpe_vt_trim::flavor {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} { return "" }
  return $flavor
}

proc dpe_vt_trim::step {inst direction} {
  set flavor [flavor $inst]
  if {$direction eq "faster"} {
    return [dict get {R L L SL SL {}} $flavor]
  }
  return [dict get {SL L L R R {}} $flavor]
}

# The clock pins of the clk sinks with their late arrival, and the clock buffer or gate that drives each
proc dpe_vt_trim::sinks {} {
  set sinks {}
  foreach cell [all_registers -clock clk] {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "clock_vt_trim: no arrival at [get_full_name $pin]"
      }
      lappend sinks [list [sta::sta_to_db_pin $pin] $arrival]
    }
  }
  if {[llength $sinks] == 0} { error "clock_vt_trim: no clk sink found" }
  return $sinks
}

proc dpe_vt_trim::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set out [$net getFirstOutput]
  if {$out eq "NULL"} { return "" }
  return [$out getInst]
}

proc dpe_vt_trim::is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc dpe_clock_vt_trim {window rounds swap {refresh {}}} {
  set moved [dict create]
  set steps [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set sinks [dpe_vt_trim::sinks]
    set arrivals {}
    foreach sink $sinks { lappend arrivals [lindex $sink 1] }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts [format "clock_vt_trim: round %d: %d sinks, %.1f to %.1f ps (spread %.1f), median %.1f" \
      $round [llength $sinks] $low $high [expr {$high - $low}] $median]
    if {$high - $low <= $window} break
    set half [expr {$window / 2.0}]

    # Sinks below each driver, and the arrivals below each buffer of the tree (leaf drivers and their parents)
    set below [dict create]
    foreach sink $sinks {
      lassign $sink iterm arrival
      set inst [dpe_vt_trim::driver_of $iterm]
      set level 0
      while {$inst ne "" && $level < 2} {
        dict lappend below [$inst getName] $arrival
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set inst [dpe_vt_trim::driver_of $input]
        incr level
      }
    }
    # Choose one edit for each sink outside the window
    set edits [dict create]
    foreach sink $sinks {
      lassign $sink iterm arrival
      if {$arrival > $median + $half} {
        set direction faster
      } elseif {$arrival < $median - $half} {
        set direction slower
      } else {
        continue
      }
      set inst [dpe_vt_trim::driver_of $iterm]
      for {set level 0} {$inst ne "" && $level < 2} {incr level} {
        set name [$inst getName]
        if {[dict exists $edits $name]} break
        set usable [expr {[dpe_vt_trim::is_buffer $inst] && [dpe_vt_trim::step $inst $direction] ne ""}]
        if {$usable && [dict exists $moved $name] && [dict get $moved $name] ne $direction} { set usable 0 }
        if {$usable && [dict exists $steps $name] && [dict get $steps $name] >= 2} { set usable 0 }
        # Every sink below the buffer on the same side of the median
        foreach other [dict get $below $name] {
          if {($direction eq "faster" && $other <= $median) || ($direction eq "slower" && $other >= $median)} {
            set usable 0
            break
          }
        }
        if {$usable} {
          dict set edits $name [list $inst $direction]
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set inst [dpe_vt_trim::driver_of $input]
      }
    }
    if {[dict size $edits] == 0} {
      puts "clock_vt_trim: round $round: no buffer left to move"
      break
    }
    set counts [dict create faster 0 slower 0]
    dict for {name edit} $edits {
      lassign $edit inst direction
      if {[{*}$swap $inst [dpe_vt_trim::step $inst $direction]]} {
        dict set moved $name $direction
        dict incr steps $name
        dict incr counts $direction
      }
    }
    puts "clock_vt_trim: round $round: [dict get $counts faster] buffers faster, [dict get $counts slower] slower"
    if {$refresh ne ""} { {*}$refresh }
  }
  return $moved
}

# The sinks' spread, for the stage's log
proc dpe_clock_vt_spread {label} {
  set arrivals {}
  foreach sink [dpe_vt_trim::sinks] { lappend arrivals [lindex $sink 1] }
  set sorted [lsort -real $arrivals]
  puts [format "clock_vt_trim: %s: %d sinks, %.1f to %.1f ps (spread %.1f) at the slow corner" \
    $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
