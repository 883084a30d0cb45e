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

# Return the clocks and asynchronous ports that reach a net through logic alone
proc scan::sources {net} {
  variable async_ports
  variable memo
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[info exists memo($key)] } { return $memo($key) }
  set memo($key) {}
  set found {}
  lassign [scan::driver $net] kind term
  if {$kind eq "port"} {
    if {[$term getName] in $async_ports} { set found [list [$term getName]] }
  } elseif {$kind eq "inst"} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[scan::is_flop $master]} {
      set found [list [scan::clock_root [$inst findITerm CLK]]]
    } elseif {[$master isBlock]} {
      foreach pin {clk rclk} {
        set clock [$inst findITerm $pin]
        if {$clock ne "NULL"} { lappend found [scan::clock_root $clock] }
      }
    } elseif {![regexp {^ICG} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set found [lsort -unique [concat $found [scan::sources [$iterm getNet]]]] }
      }
    }
  }
  set memo($key) $found
  return $found
}

# A synchronizer's first stage samples an asynchronous port or a register of another clock
proc scan::is_first_stage {inst} {
  set own [scan::clock_root [$inst findITerm CLK]]
  foreach source [scan::sources [[$inst findITerm D] getNet]] {
    if {$source ne $own} { return 1 }
  }
  return 0
}
