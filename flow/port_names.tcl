# Port net names
#
# Each port's net must carry the port's own name. A buffer put in front of an output port by moving the port to
# a new net left the old, internal net with the port's name: write_verilog then wrote that net as the port bit
# and an assign from the new net, so the netlist had two drivers on the port and a loop through it (run P's
# final netlist: 91 outputs, sign-off structure and equiv). Renaming nets changes no geometry.

set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  if {[$net getName] eq $name} continue
  # Give the internal net of that name a name of its own first
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set stem "port_inner_[regsub -all {[^A-Za-z0-9_]} $name _]"
    set fresh $stem
    for {set k 1} {[$block findNet $fresh] ne "NULL" || [$block findInst $fresh] ne "NULL"} {incr k} {
      set fresh ${stem}_$k
    }
    $other rename $fresh
  }
  $net rename $name
  incr renamed
}
# Every port must now sit on a net of its own name
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "port_names: port [$bterm getName] is on net [$net getName]"
  }
}
puts "port_names: $renamed port nets renamed to their port"
