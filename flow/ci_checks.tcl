# Placed database checks for CI

set mode $::env(DPE_MODE)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Stop on any object query in the SDC that finds nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} { error "COMMAND $args matches nothing" }
    return $found
  }]
}

source $::env(DPE_ROOT)/flow/load_ss.tcl
puts "checks: reading constraints/dpe_$mode.sdc"
if {[catch { read_sdc $::env(DPE_ROOT)/constraints/dpe_$mode.sdc } message]} {
  fail "dpe_$mode.sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}
estimate_parasitics -placement

# Hold each clock gate's test enable at 0 in the shift mode. Held at 1 by scan_en, the gate passes
# no edge in OpenSTA, and its registers would go untimed here, though sign-off times them.
set gates 0
if {$mode eq "shift"} {
  suppress_message STA 1521
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        set_case_analysis 0 $pin
        incr gates
      }
    }
  }
}

# Return 1 for the D pin of a scan flop, which scan_en deselects in the shift mode
proc deselected {name} {
  if {[catch { get_pins $name } pins] || ![llength $pins]} { return 0 }
  set pin [lindex $pins 0]
  set cell [get_property [get_property $pin lib_pin] lib_cell]
  return [expr {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_name $cell]]}]
}

# Every endpoint constrained, every register clocked, every input delayed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_report [split [string trim [sta::redirect_string_end]] "\n"]
set exempt 0
set remaining {}
foreach line $setup_report {
  set name [string trim $line]
  if {$mode eq "shift" && [string match "  *" $line] && [deselected $name]} {
    incr exempt
    continue
  }
  if {$name ne ""} { lappend remaining $line }
}
if {[llength [lsearch -all -inline -glob $remaining "  *"]] || (!$exempt && [llength $remaining])} {
  fail "check_setup in $mode:\n[join [lrange $remaining 0 40] "\n"]"
} else {
  puts "checks: check_setup clean in $mode ($gates clock gates opened, $exempt scan flop D pins deselected)"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Memories: placed and fixed, inside the core, on the site and manufacturing grid, R0 or MY, no overlap.
  # The height is not held to the rows, because place_macro lifts each memory to put its pins on track.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed ([$inst getPlacementStatus])" }
    if {[$inst getOrient] ni {R0 MY}} { fail "$name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off the site or manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  puts "checks: [expr {[llength $boxes] / 2}] memories checked"

  # Supplies: every supply pin on a net of its kind
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr loose
        if {$loose <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      }
    }
  }
  if {$loose > 10} { fail "[expr {$loose - 10}] more unconnected supply pins" }
}

if {$failures} {
  puts "checks: $failures failures in $mode"
  exit 1
}
puts "checks: $mode passed"
