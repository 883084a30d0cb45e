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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# Keep the repair off the clock tree's buffers and gates, the trim's buffers among them (flow/clock_protect.tcl)
source $::env(DPE_ROOT)/flow/clock_protect.tcl
set clock_cells [dpe_protect_clock]
# Leave slew margin. The long data wires were buffered before the global route (flow/pre_grt.tcl).
dpe_gates_released $clock_cells {repair_design -slew_margin 20 -verbose}
# Bound the setup passes as after the tree: an unbounded repair at 150,000 cells did not end, and run N lost
# 21.6 ps from the tree's estimate to the global route
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 300 -verbose
# Bound the hold repair: on run I it fixed all but a few scan inputs by 1,700 iterations and then added 20
# buffers an iteration for nothing, at -20 ps on one SI pin
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose
dpe_release_clock $clock_cells
source $::env(DPE_ROOT)/flow/port_buffers.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
