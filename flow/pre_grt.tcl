# Before global routing

# Open M5 to M7 fully
# M6 is the only horizontal layer over the memories. With the platform's derating the router took the key-load
# nets around the south row at 1.6 to 1.8 times their length (run I: -313.7 ps at global route, -74.1 ps with
# this and the resistance-aware route).
set_global_routing_layer_adjustment M5-M7 0.0

# Time with the placement estimate so that the resistance-aware route can rank the nets by slack
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the long data wires before the global route. On run S's routed block 35 pins stood over the 320 ps slew
# limit at SS, on wires of about 150 um on the lower metals along the south memory row (6.1 kOhm and 41.6 fF on
# one), which the slew repair at global route had left (runs/eco-swap.rst). The same bound in that repair (trial
# run U) stopped with GRT-0183, a heap underflow in the maze routing of a net that it had just made, 762 buffers
# in; here the new buffers are legalized before the global route sees them (runs/route-u.rst).
source $::env(DPE_ROOT)/flow/clock_protect.tcl
set clock_cells [dpe_protect_clock]
dpe_gates_released $clock_cells {repair_design -slew_margin 20 -max_wire_length 100 -verbose}
dpe_release_clock $clock_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
