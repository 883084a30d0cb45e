# Clock network protection during timing repair
#
# The setup repair's Vt swap speeds up any cell on a failing path. On run R's global route it swapped the
# eight BUFx12 buffers from the clk port to the GHASH operand register gate (u_staging/u_ghash/operand_gate)
# from L to SL, which made that gated branch 90 ps early. Its 128 registers then captured before the
# registers that launch into them, and the block's worst setup paths, -35.4 ps, ended there, against -10.0 ps
# on run Q, whose tree buffers kept their Vt (runs/route-r.rst). The tree's buffers, delay buffers and clock
# gates are set dont_touch for the repair and released after it, so that the tree keeps the insertion it was
# built and balanced to.
#
# dpe_clock_cells walks the clock nets from the clk and ring_clk ports through buffers, inverters and clock
# gates, and returns every such cell. It fails if it finds none, or if a port is missing.

proc dpe_clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_protect: no net on port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      # A clock gate passes the clock from CLK only; a net on its ENA or SE pin is data
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[dict size $cells] == 0} {
    error "clock_protect: no clock buffer or gate found"
  }
  return [dict values $cells]
}

# The database's do-not-touch flag is what set_dont_touch sets; it is set here on the instances themselves,
# since names such as u_keystream/stage[5].gate are not patterns
proc dpe_protect_clock {} {
  set insts [dpe_clock_cells]
  foreach inst $insts { $inst setDoNotTouch 1 }
  puts "clock_protect: [llength $insts] clock buffers and gates set dont_touch"
  return $insts
}

proc dpe_release_clock {insts} {
  foreach inst $insts { $inst setDoNotTouch 0 }
  puts "clock_protect: [llength $insts] clock buffers and gates released"
}

# Run a repair with the clock gates released and the rest of the tree held. A held gate stops a repair that must
# buffer the net on its enable (RSZ-3006 on u_staging/u_ghash/key_gate/ENA in the first try of a wire-length
# bound, runs/route-u.rst); the repair must still leave every gate's master as it was.
proc dpe_gates_released {insts command} {
  set gate_masters {}
  foreach inst $insts {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend gate_masters $inst [[$inst getMaster] getName]
    }
  }
  uplevel 1 $command
  foreach {inst master} $gate_masters {
    if {[[$inst getMaster] getName] ne $master} {
      error "clock_protect: clock gate [$inst getName] changed from $master to [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 1
  }
  puts "clock_protect: [expr {[llength $gate_masters] / 2}] clock gates released for a repair, masters unchanged"
}
