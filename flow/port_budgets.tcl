# Port budgets against the session's present tree and parasitics
#
# The constraints count each port budget from the register clock pin that at_mean_arrival picks as the one
# nearest the mean clock arrival ('signoff help timing'), and the pick is made when the constraints are read.
# Sign-off reads them on the finished block, after its own extraction. A repair session that read them before
# its extraction, or before it edited the tree, times its port paths from a pin that may no longer sit at the
# mean, and so misjudges every port path by that pin's offset. Each session that repairs timing after the tree
# therefore reads the constraints again once its tree and parasitics are those that it repairs against, and
# prints where the picked pin sits against each loaded corner's mean.
#
# With several corners loaded, at_mean_arrival picks the pin whose worst offset over the corners is least,
# where sign-off, one corner a session, picks the pin nearest that corner's mean. The printed offset at each
# corner is what that difference costs there.
#
# Usage: dpe_read_port_budgets SDC LABEL ?BETWEEN? ?CLOCKS?; BETWEEN, if not empty, is run after the constraints
# are read (extract_both reads the parasitics again there, as sign-off does after its constraints). CLOCKS pairs
# each clock with the global variable in which the constraints keep its at_mean_arrival words.

proc dpe_read_port_budgets {sdc label {between ""} {clocks {clk core_clock ring_clk ring_clock}}} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$between ne ""} { uplevel #0 $between }
  # Arrivals are kept only once the timer has searched
  sta::worst_slack_cmd max
  set ::dpe_port_offsets {}
  foreach {clock variable} $clocks {
    if {![info exists ::$variable]} {
      error "port budgets ($label): the constraints set no $variable"
    }
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "port budgets ($label): $clock budgets have no reference pin ($words); the tree is not built or not propagated"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
      error "port budgets ($label): no $clock arrival at [sta::get_full_name $pin]"
    }
    dict for {corner seconds} [dict get $arrivals $clock] {
      set at_pin [sta::time_sta_ui $seconds]
      set offset [expr {$at_pin - [mean_clock_arrival $clock $corner]}]
      dict set ::dpe_port_offsets $clock $corner $offset
      puts [format "port budgets (%s): %s counts from %s, %.1f ps at corner %s, %+.2f ps from the mean" \
        $label $clock [sta::get_full_name $pin] $at_pin $corner $offset]
    }
  }
}

# The worst setup slack at a corner over the endpoints whose worst path starts at an input port, in ps, with
# the path's ends. It is read as sign-off's setup item is: the worst path of each endpoint, endpoints at ports
# and recovery, removal and clock-gating checks left out. Fails if no such path is timed.
proc dpe_worst_input_port_setup {corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path_end check_role] in {recovery removal {clock gating setup}}} continue
    if {[[$path_end pin] is_top_level_port]} continue
    set start_pin [get_property $path_end startpoint]
    if {![$start_pin is_top_level_port]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [sta::get_full_name $start_pin] [sta::get_full_name [$path_end pin]]]
    }
  }
  if {$worst eq ""} { error "no setup path from an input port is timed at corner $corner" }
  return $worst
}
