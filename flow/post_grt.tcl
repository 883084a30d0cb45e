# After global routing: repair slew, capacitance, setup and hold with global-route parasitics, put back any port
# buffer, legalize and route the touched nets again

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# Trim the clk tree's leaves towards the median arrival, before the repairs time against it (flow/clock_trim.tcl)
source $::env(DPE_ROOT)/flow/clock_trim.tcl
dpe_clock_trim {estimate_parasitics -global_routing}
# The trim edits the database directly, which marks nets' parasitics stale, and repair_design then stopped with
# EST-0104 (inconsistent parasitics state; run U3, runs/route-u.rst). An estimate from global routes leaves the
# marks and one from placement clears them (the tree step's scripts edit the same way before its repairs), so
# the trim's nets are routed, the placement estimate clears the marks, and the global-route estimate follows
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
# The constraints came from the tree stage, which picked the port budgets' reference register on its own tree
# and estimates. Read them again on the trimmed tree with global-route parasitics (flow/port_budgets.tcl).
source $::env(DPE_ROOT)/flow/port_budgets.tcl
dpe_read_port_budgets $::env(DPE_FLOW_SDC) "after the trim" {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# Keep the repair off the clock tree's buffers and gates, the trim's buffers among them (flow/clock_protect.tcl)
source $::env(DPE_ROOT)/flow/clock_protect.tcl
set clock_cells [dpe_protect_clock]
# Leave slew margin. The long data wires were buffered before the global route (flow/pre_grt.tcl).
dpe_gates_released $clock_cells {repair_design -slew_margin 20 -verbose}
# Route every net again with the stage's own router settings
proc dpe_route_afresh {reason} {
  puts "DPE $reason: every net routed again"
  global_route -congestion_iterations 30 -resistance_aware -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_reroute.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Setup repair in two bounded rounds. An unbounded repair at 150,000 cells did not end, and run N lost 21.6 ps
# from the tree's estimate to the global route. On run X one repair of 300 passes went on past 1,500 iterations
# on the staging unit's output groups and then stopped with GRT-0228 (an edge usage of 65535, a count that went
# below zero in the incremental router), soon after the repair had undone a batch that held a cloned gate
# (runs/route-x.rst). So the first round makes no new nets (threshold-voltage swaps and sizing), the
# second leaves out gate cloning. Closing the incremental route between the rounds, before legalization, stopped
# run Y's first start with GRT-0116 (congestion), so both rounds share one incremental route, which is closed
# after the hold repair and legalization as before. Should the router stop a round, the round's error is
# printed, every net is routed again from scratch so that the usage is counted anew, and the stage goes on to
# the hold repair; any other error stops the stage.
proc dpe_setup_round {name args} {
  puts "DPE setup round $name: repair_timing -setup $args"
  if {[catch {repair_timing -setup {*}$args} message]} {
    if {![string match "*GRT-0228*" $message]} {
      error $message
    }
    puts "DPE setup round $name stopped by the router: $message"
    catch {global_route -end_incremental}
    dpe_route_afresh "setup round $name"
    global_route -start_incremental
    return 0
  }
  puts "DPE setup round $name done"
  report_worst_slack -max -digits 1
  return 1
}
if {[dpe_setup_round 1 -setup_margin 0 -repair_tns 10 -sequence "vt_swap,sizeup" -max_iterations 500 -verbose]} {
  dpe_setup_round 2 -setup_margin 0 -repair_tns 10 -skip_gate_cloning -max_iterations 600 -verbose
}
# Bound the hold repair: on run I it fixed all but a few scan inputs by 1,700 iterations and then added 20
# buffers an iteration for nothing, at -20 ps on one SI pin
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose
dpe_release_clock $clock_cells
source $::env(DPE_ROOT)/flow/port_buffers.tcl
detailed_placement
check_placement -verbose
# Close the incremental route. An overflow of one track on a few edges is left to the detailed router; a larger
# one, or a close that the router stops, routes every net again with the full router, whose own overflow still
# stops the stage (flow/grt_close.tcl)
source $::env(DPE_ROOT)/flow/grt_close.tcl
if {[dpe_close_incremental $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt 1 16] eq "over"} {
  dpe_route_afresh "after the repairs"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
