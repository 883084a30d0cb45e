# Bump pads

set bump_pitch 50.0
set bump_offset 25.0
set pad_size 20.0
# Pad fingers: the deck allows M9 at most 2 um wide, with 1 um between wide shapes
set finger_size 1.8
set finger_space 1.0
set fingers 7
set block [ord::get_db_block]

# Collect the M8 straps of each supply
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set straps($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend straps($name) $box }
    }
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
}

# Bump pads on M9, VDD where i + j is even, each joined to its own M8 strap by a via array
set via [[ord::get_db_tech] findVia VIA89]
set via_pitch 0.114
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pads 0
for {set i 0} {$bump_offset + $i * $bump_pitch + $pad_size / 2 <= $die_width} {incr i} {
  for {set j 0} {$bump_offset + $j * $bump_pitch + $pad_size / 2 <= $die_height} {incr j} {
    set supply [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $supply]
    set swire [lindex [$net getSWires] 0]
    set x [expr {$bump_offset + $i * $bump_pitch}]
    set y [expr {$bump_offset + $j * $bump_pitch}]
    set half [ord::microns_to_dbu [expr {$pad_size / 2}]]
    set xc [ord::microns_to_dbu $x]
    set yc [ord::microns_to_dbu $y]
    set m9 [[ord::get_db_tech] findLayer M9]
    set pin [odb::dbBPin_create $supply_pin($supply)]
    $pin setPlacementStatus FIRM
    incr pads

    # Draw the pad as fingers, since M9 may be at most 2 um wide; each finger is a pin shape
    set finger_width [ord::microns_to_dbu $finger_size]
    set finger_pitch [ord::microns_to_dbu [expr {$finger_size + $finger_space}]]
    set span [expr {$fingers * $finger_pitch - [ord::microns_to_dbu $finger_space]}]
    for {set k 0} {$k < $fingers} {incr k} {
      set fx [expr {$xc - $span / 2 + $k * $finger_pitch}]
      odb::dbSBox_create $swire $m9 $fx [expr {$yc - $half}] [expr {$fx + $finger_width}] [expr {$yc + $half}] STRIPE
      odb::dbBox_create $pin $m9 $fx [expr {$yc - $half}] [expr {$fx + $finger_width}] [expr {$yc + $half}]

      # Fill the overlap with each M8 strap of the same net
      foreach box $straps($supply) {
        set low [expr {max([$box yMin], $yc - $half)}]
        set high [expr {min([$box yMax], $yc + $half)}]
        if {$high - $low < [ord::microns_to_dbu 0.1]} continue
        set left [expr {max([$box xMin], $fx)}]
        set right [expr {min([$box xMax], $fx + $finger_width)}]
        if {$right - $left < [ord::microns_to_dbu 0.1]} continue
        set step [ord::microns_to_dbu $via_pitch]
        set margin [ord::microns_to_dbu 0.05]
        for {set vy [expr {$low + $margin}]} {$vy <= $high - $margin} {incr vy $step} {
          for {set vx [expr {$left + $margin}]} {$vx <= $right - $margin} {incr vx $step} {
            odb::dbSBox_create $swire $via $vx $vy STRIPE
          }
        }
      }
    }
  }
}
puts "bumps: $pads pads"
