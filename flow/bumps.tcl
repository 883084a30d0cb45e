# Bump pads

set bump_pitch 50.0
set bump_offset 25.0
set pad_size 20.0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via [$tech findVia VIA89]
set via_pitch [ord::microns_to_dbu 0.114]
set via_margin [ord::microns_to_dbu 0.05]
set half [ord::microns_to_dbu [expr {$pad_size / 2}]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Pad columns and rows, in dbu
set columns {}
for {set i 0} {$bump_offset + $i * $bump_pitch + $pad_size / 2 <= $die_width} {incr i} {
  lappend columns [ord::microns_to_dbu [expr {$bump_offset + $i * $bump_pitch}]]
}
set rows {}
for {set j 0} {$bump_offset + $j * $bump_pitch + $pad_size / 2 <= $die_height} {incr j} {
  lappend rows [ord::microns_to_dbu [expr {$bump_offset + $j * $bump_pitch}]]
}
set top_row [expr {[llength $rows] - 1}]
set band_bottom [expr {[lindex $rows end] + $half}]

proc pad_supply {i j} {
  expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}
}

# The flow sources this file inside a procedure, so the via array takes nothing from outside
proc via_array {swire box x0 y0 x1 y1 step} {
  set via [[ord::get_db_tech] findVia VIA89]
  set via_pitch [ord::microns_to_dbu 0.114]
  set via_margin [ord::microns_to_dbu 0.05]
  set low [expr {max([$box yMin], $y0)}]
  set high [expr {min([$box yMax], $y1)}]
  set left [expr {max([$box xMin], $x0)}]
  set right [expr {min([$box xMax], $x1)}]
  if {$high - $low < 100 || $right - $left < 100} return
  for {set vy [expr {$low + $via_margin}]} {$vy <= $high - $via_margin} {incr vy $via_pitch} {
    for {set vx [expr {$left + $via_margin}]} {$vx <= $right - $via_margin} {incr vx $step} {
      odb::dbSBox_create $swire $via $vx $vy STRIPE
    }
  }
}

# Cut the mesh's M9 straps back to the top pad row
# Above it the pad columns and their teeth carry the current, and a strap would short a tooth
# of the other supply.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set row_top 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box yMax] < $band_bottom} {
        set row_top [expr {max($row_top, [$box yMax])}]
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set cut [$box getTechVia]
        if {$cut eq "NULL"} { set cut [$box getBlockVia] }
        if {[$cut getBottomLayer] eq $m8 && [$box yMin] > $band_bottom - 1000} { odb::dbSBox_destroy $box }
      } elseif {[$box getTechLayer] eq $m9 && [$box yMax] > $band_bottom} {
        odb::dbSBox_create $wire $m9 [$box xMin] [$box yMin] [$box xMax] $row_top STRIPE
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Collect the M8 straps of each supply
foreach name {VDD VSS} {
  set straps($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend straps($name) $box }
    }
  }
}

# Set the height of the fingers
# The VSS pads of the top row lie 50 um from the register files and the VDD pads right under
# them, so VDD fingers stop at 156 um and the upper VSS teeth run across the VDD columns.
set vdd_finger_limit [ord::microns_to_dbu 156.0]
foreach name {VDD VSS} {
  set finger_top($name) 0
  foreach box $straps($name) {
    if {[$box yMin] < $band_bottom || ($name eq "VDD" && [$box yMax] > $vdd_finger_limit)} continue
    set finger_top($name) [expr {max($finger_top($name), [$box yMax])}]
  }
}

# Make each supply a block pin, so that the pads are its terminals
foreach {name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial
  set supply_pin($name) $bterm
  set supply_wire($name) [lindex [$net getSWires] 0]
}

# Bump pads on M9, VDD where i + j is even, each joined to its own M8 straps by via arrays
set finger_width [ord::microns_to_dbu 2.0]
set finger_pitch [ord::microns_to_dbu 3.0]
set pads 0
for {set i 0} {$i < [llength $columns]} {incr i} {
  set xc [lindex $columns $i]
  for {set j 0} {$j < [llength $rows]} {incr j} {
    set yc [lindex $rows $j]
    set supply [pad_supply $i $j]
    set swire $supply_wire($supply)
    # Draw the pad as 2 um fingers on a 3 um pitch, since the deck allows M9 at most 2 um wide;
    # each finger is a pin shape
    set pin [odb::dbBPin_create $supply_pin($supply)]
    for {set x [expr {$xc - $half}]} {$x + $finger_width <= $xc + $half} {incr x $finger_pitch} {
      # Leave out a finger that no strap of its supply passes under, since nothing would join it
      set joined 0
      foreach box $straps($supply) {
        if {min([$box xMax], $x + $finger_width) - max([$box xMin], $x) >= 100 &&
            min([$box yMax], $yc + $half) - max([$box yMin], $yc - $half) >= 100} { set joined 1 }
      }
      if {!$joined} continue
      odb::dbSBox_create $swire $m9 $x [expr {$yc - $half}] [expr {$x + $finger_width}] [expr {$yc + $half}] STRIPE
      odb::dbBox_create $pin $m9 $x [expr {$yc - $half}] [expr {$x + $finger_width}] [expr {$yc + $half}]
      foreach box $straps($supply) {
        via_array $swire $box $x [expr {$yc - $half}] [expr {$x + $finger_width}] [expr {$yc + $half}] $via_pitch
      }
    }
    $pin setPlacementStatus FIRM
    incr pads

    # Run 2 um fingers from a pad of the top row up over the band straps of its supply
    if {$j != $top_row || $finger_top($supply) == 0} continue
    for {set x [expr {$xc - $half}]} {$x + $finger_width <= $xc + $half} {incr x $finger_pitch} {
      set joined 0
      foreach box $straps($supply) {
        if {min([$box xMax], $x + $finger_width) - max([$box xMin], $x) >= 100 && [$box yMin] >= $band_bottom} { set joined 1 }
      }
      if {!$joined} continue
      odb::dbSBox_create $swire $m9 $x [expr {$yc + $half - 1000}] [expr {$x + $finger_width}] $finger_top($supply) STRIPE
      foreach box $straps($supply) {
        via_array $swire $box $x [expr {$yc + $half}] [expr {$x + $finger_width}] $finger_top($supply) $via_pitch
      }
    }
  }
}

# Lay an M9 tooth over each band strap
# A tooth crosses the columns of its own supply and those whose fingers end below it, and
# stops 1.5 um short of the fingers of the other supply. Over a column the fingers already
# hold the vias, and a second, offset array there would break V8 spacing.
set clearance [ord::microns_to_dbu 1.5]
set teeth 0
foreach name {VDD VSS} {
  foreach box $straps($name) {
    if {[$box yMin] < $band_bottom} continue
    set stops {}
    set joined {}
    for {set i 0} {$i < [llength $columns]} {incr i} {
      set other [pad_supply $i $top_row]
      if {$other eq $name && [$box yMax] <= $finger_top($name)} {
        lappend joined [list [expr {[lindex $columns $i] - $half}] [expr {[lindex $columns $i] + $half}]]
      }
      if {$other eq $name || [$box yMin] >= $finger_top($other) + 1000} continue
      set xc [lindex $columns $i]
      lappend stops [list [expr {$xc - $half - $clearance}] [expr {$xc + $half + $clearance}]]
    }
    lappend stops [list [$box xMax] [$box xMax]]
    set x0 [$box xMin]
    foreach stop $stops {
      set x1 [expr {min([lindex $stop 0], [$box xMax])}]
      if {$x1 - $x0 >= 1000} {
        odb::dbSBox_create $supply_wire($name) $m9 $x0 [$box yMin] $x1 [$box yMax] STRIPE
        incr teeth
        set via_x0 $x0
        foreach column $joined {
          via_array $supply_wire($name) $box $via_x0 [$box yMin] [expr {min($x1, [lindex $column 0])}] [$box yMax] [expr {10 * $via_pitch}]
          set via_x0 [expr {max($via_x0, [lindex $column 1])}]
        }
        via_array $supply_wire($name) $box $via_x0 [$box yMin] $x1 [$box yMax] [expr {10 * $via_pitch}]
      }
      set x0 [expr {max($x0, [lindex $stop 1])}]
    }
  }
}
puts "bumps: $pads pads, $teeth teeth"
