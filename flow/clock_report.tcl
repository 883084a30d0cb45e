# Clock skew and insertion delay of one database at one corner and mode
#
# Reads DPE_STAGE at DPE_CORNER with the sign-off constraints of DPE_MODE and prints, for each clock,
# the insertion delay (latency from the clock port to the register and memory clock pins) at its
# minimum, mean and maximum, and the skew (maximum less minimum). Routed databases are extracted,
# earlier ones use placement estimates.

source $::env(DPE_ROOT)/flow/load_corner.tcl
set ::clock_tree_built 1
read_sdc $::env(DPE_ROOT)/constraints/dpe_$::env(DPE_MODE).sdc
# Free scan_en again in the shift mode. Under its case analysis OpenSTA disables the clock gates' CLK to GCLK
# arcs (report_disabled_edges: "CLK GCLK constant SE=1"), so no edge reaches the registers behind a gate.
# The gates pass the clock in both states of SE, so the arrivals are those of the shift mode.
if {$::env(DPE_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(DPE_STAGE)] || [string match 6_* $::env(DPE_STAGE)]} {
  # The timer sees extracted parasitics only once they are read back as SPEF. Without that read, the report on
  # run F's and run P's finished blocks timed the clock with no wire load at all (run P at TT: 193.4 ps arrival and
  # 9.2 ps slew at a keystream clock pin, against 305.2 and 69.7 with the SPEF read).
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(FLOW_REPORTS)/clock_$::env(DPE_STAGE)_$::env(DPE_MODE)_$::env(DPE_CORNER).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Budgets of the plan's Clocking section
set skew_budget 50.0
set port_window [expr {0.05 * 943.0}]
set slew_limit 60.0
set failures {}

# Find the registers on data-port paths
set data_ports {key_* desc_* pay_in_* pay_out_* cpl_* ring_in_* ring_out_*}
set port_registers {}
foreach cell [concat [get_fanout -flat -from [get_ports -filter "direction == input" $data_ports] -endpoints_only -only_cells] \
    [get_fanin -flat -to [get_ports -filter "direction == output" $data_ports] -startpoints_only -only_cells]] {
  set port_register([get_full_name $cell]) 1
}

foreach clock {clk ring_clk} {
  set count 0
  set total 0.0
  set middle_total 0.0
  set low 1e30
  set high -1e30
  set worst_slew 0.0
  set over_slew 0
  # Clock gates hang higher in the tree than the registers they clock, so they are left out
  set sinks {}
  foreach cell [all_registers -clock $clock] {
    if {![string match ICG* [get_property $cell ref_name]]} { lappend sinks $cell }
  }
  set middles {}
  foreach pin [get_pins -of_objects $sinks -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20 || ![string is double -strict $early] || abs($early) > 1e20} {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    incr count
    set total [expr {$total + $arrival}]
    if {$arrival < $low} { set low $arrival }
    if {$arrival > $high} { set high $arrival }
    # Port budgets count from the mean of each register's early and late arrival
    set middle [expr {($early + $arrival) / 2}]
    set middle_total [expr {$middle_total + $middle}]
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[info exists port_register($instance)]} { lappend middles [list $instance $middle] }
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      error "clock_report: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$::env(DPE_CORNER) eq "TT" && $slew > $slew_limit} {
      incr over_slew
    }
  }
  if {$count == 0} {
    error "clock_report: clock $clock reaches no register"
  }
  set mean [expr {$middle_total / $count}]
  puts [format "clock_report: %s %s %s sinks %d insertion min %.1f mean %.1f max %.1f ps skew %.1f ps" \
    $::env(DPE_MODE) $::env(DPE_CORNER) $clock $count $low [expr {$total / $count}] $high [expr {$high - $low}]]

  # Check the port registers against the mean arrival
  set outside 0
  set worst_offset 0.0
  foreach entry $middles {
    lassign $entry instance middle
    set offset [expr {$middle - $mean}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    if {abs($offset) > $port_window} {
      incr outside
      if {$outside <= 10} { puts [format "clock_report: port register %s %+.1f ps from the mean" $instance $offset] }
    }
  }
  puts [format "clock_report: %s %s %s port registers %d, mean arrival %.1f ps, worst offset %+.1f ps, %d outside %.1f ps" \
    $::env(DPE_MODE) $::env(DPE_CORNER) $clock [llength $middles] $mean $worst_offset $outside $port_window]
  # Print the mean that the port budgets count from, as the constraints compute it
  puts [format "clock_report: %s %s %s mean arrival of the port budgets %.1f ps" \
    $::env(DPE_MODE) $::env(DPE_CORNER) $clock [mean_clock_arrival $clock]]
  if {$outside > 0} { lappend failures "$clock: $outside port registers outside the window" }
  puts [format "clock_report: %s %s %s worst clock-pin slew %.1f ps at %s" $::env(DPE_MODE) $::env(DPE_CORNER) $clock $worst_slew $worst_slew_pin]
  if {$over_slew > 0} { lappend failures [format "%s: %d clock pins over %.0f ps of slew" $clock $over_slew $slew_limit] }
  if {$clock eq "clk" && $high - $low > $skew_budget} {
    lappend failures [format "clk skew %.1f ps over the budget of %.1f ps" [expr {$high - $low}] $skew_budget]
  }
}

# Count the hold buffers
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "clock_report: $::env(DPE_MODE) $::env(DPE_CORNER) hold buffers $hold_buffers"
report_clock_latency -digits 1

# The budgets hold the finished block. The tree step's database is reported for the record only: the tree is
# trimmed after it, at global route (flow/clock_trim.tcl) and in the ECO stage (flow/clock_vt_trim.tcl). A
# missing arrival or slew fails at every stage (above).
set judged [expr {![info exists ::env(DPE_CLOCK_JUDGED)] || $::env(DPE_CLOCK_JUDGED)}]
foreach failure $failures {
  puts "clock_report: [expr {$judged ? {FAIL} : {over budget, not judged at this stage:}}] $failure"
}
if {$judged && [llength $failures] > 0} {
  error "clock_report: [llength $failures] budget misses"
}
