# Port buffers
#
# Puts a buffer between every signal port and the logic behind it where none is left. Timing repair removes
# port buffers that lie in a path, and sign-off wants one at every port.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
set removed 0
set moved 0
set distance_limit [ord::microns_to_dbu 15.0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set others [$net getITerms]
  if {[llength $others] == 0} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set lone ""
  if {[llength $others] == 1 && [string match BUF* [[[[lindex $others 0] getInst] getMaster] getName]]} {
    set lone [[lindex $others 0] getInst]
  }

  # Remove older port buffers behind the one at the port
  # Each stage used to add a buffer where the last one had been legalized more than 15 um from a crowded pin
  # group, which left chains of up to four (run P: key_data[112] to [135], key_ready, cpl_data, scan_en).
  while {$lone ne "" && [string match port_buffer_* [$lone getName]]} {
    set link [$lone findITerm [expr {$input ? "Y" : "A"}]]
    set link_net [$link getNet]
    if {$link_net eq "NULL" || [llength [$link_net getBTerms]] > 0} break
    set inner ""
    foreach it [$link_net getITerms] {
      if {$it eq $link} continue
      set candidate [$it getInst]
      if {[llength [$link_net getITerms]] == 2 && [string match port_buffer_* [$candidate getName]] \
          && [string match BUF* [[$candidate getMaster] getName]] \
          && [[$it getMTerm] getName] eq [expr {$input ? "A" : "Y"}]} {
        set inner $candidate
      }
    }
    if {$inner eq ""} break
    set inner_in [[$inner findITerm A] getNet]
    set inner_out [[$inner findITerm Y] getNet]
    if {[llength [$inner_out getBTerms]] > 0} break
    foreach it [$inner_out getITerms] {
      if {[$it getInst] eq $inner} continue
      $it disconnect
      $it connect $inner_in
    }
    odb::dbInst_destroy $inner
    odb::dbNet_destroy $inner_out
    incr removed
  }

  # Keep a lone buffer that sits at the port. A distant one leaves the port's wire to the chip's load, which the
  # timing model does not see (key_ready: 16 fF, 6.9 ps early in the model on run O's tree).
  if {$lone ne ""} {
    lassign [$bterm getFirstPinLocation] found px py
    lassign [[lindex $others 0] getAvgXY] found bx by
    if {abs($px - $bx) + abs($py - $by) <= $distance_limit} continue

    # Move our own buffer back to the port rather than add another
    if {[string match port_buffer_* [$lone getName]]} {
      set x [expr {min(max($px, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
      set y [expr {min(max($py, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
      $lone setLocation $x $y
      $lone setPlacementStatus PLACED
      incr moved
      continue
    }
  }

  # Name the buffer and its net after the port
  # The two names must differ, because a Verilog module holds instances and nets in one name space.
  set name [$bterm getName]
  set stem "port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set suffix ""
  for {set k 1} {[$block findInst $stem$suffix] ne "NULL" || [$block findNet ${stem}${suffix}_net] ne "NULL"} {incr k} {
    set suffix "_$k"
  }
  set inst [odb::dbInst_create $block $buffer_master $stem$suffix]
  set side [odb::dbNet_create $block ${stem}${suffix}_net]

  # Inputs drive the old loads through the buffer; outputs are fed through it from the old driver, which moves
  # to the new net. The port stays on its own net either way, so that the net keeps the port's name.
  if {$input} {
    foreach it $others { $it connect $side }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $side
  } else {
    foreach it $others { $it connect $side }
    [$inst findITerm A] connect $side
    [$inst findITerm Y] connect $net
  }

  # Place it at the port, inside the core; legalization moves it to a site
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
  puts "port_buffers: $name"
}
global_connect
puts "port_buffers: $added added, $removed older ones removed, $moved moved back to their port"

# Outputs buffered before this script kept the port on a new net; give each port net its port's name
source $::env(DPE_ROOT)/flow/port_names.tcl
