# Scan helpers

namespace eval scan {
  variable async_ports {rst_n ring_rst_n}
}

# Return the single driver of a net as {inst iterm} or {port bterm}, or {} for none
proc scan::driver {net} {
  if {$net eq "NULL" || $net eq ""} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst $iterm] }
  }
  return {}
}

proc scan::is_repeater {master} {
  return [regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} [$master getName]]
}

proc scan::is_flop {master} {
  return [regexp {^(DFF|SDF)\w*_ASAP7_75t_} [$master getName]]
}

# Return the input iterm of a single-input cell
proc scan::first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Trace a clock pin back through gates and repeaters to its port
proc scan::clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [scan::driver [$iterm getNet]]
    if {$found eq ""} { return "" }
    lassign $found kind term
    if {$kind eq "port"} { return [$term getName] }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[scan::is_repeater $master]} {
      set iterm [scan::first_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Trace a data pin back through repeaters; return {port NAME}, {flop INST} or {}
proc scan::data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [scan::driver [$iterm getNet]]
    if {$found eq ""} { return {} }
    lassign $found kind term
    if {$kind eq "port"} { return [list port [$term getName]] }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[scan::is_flop $master]} { return [list flop $inst] }
    if {![scan::is_repeater $master]} { return {} }
    set iterm [scan::first_input $inst]
  }
  return {}
}

# A synchronizer's first stage samples an asynchronous port or a register of the other clock
proc scan::is_first_stage {inst} {
  variable async_ports
  lassign [scan::data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} { return [expr {$source in $async_ports}] }
  if {$kind eq "flop"} {
    set here [scan::clock_root [$inst findITerm CLK]]
    set there [scan::clock_root [$source findITerm CLK]]
    return [expr {$here ne $there}]
  }
  return 0
}
