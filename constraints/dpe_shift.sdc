# DPE scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories characterized at the typical corner only
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# Scale the memories to the corner. The factors are the kit's largest SS/TT and smallest FF/TT ratio of a flop's
# clock-to-output, widened by 10% for the typical-only view (scripts/macro_derate.py), and apply to the
# memories' own setup checks too. Hold checks never fall below the typical value plus 10%. A session with both
# repair corners loaded, as in the flow, takes the slow late and the fast early factor.
set macro_late_slow 1.744
set macro_early_fast 0.605
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set macro_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(DPE_CORNER)]} {
  set macro_role [dict get {SS slow TT typical FF fast} $::env(DPE_CORNER)]
} else {
  set macro_role both
}
switch $macro_role {
  slow {
    set macro_late $macro_late_slow
    set macro_early 0.90
  }
  typical {
    set macro_late 1.10
    set macro_early 0.90
  }
  fast {
    set macro_late 1.10
    set macro_early $macro_early_fast
  }
  both {
    set macro_late $macro_late_slow
    set macro_early $macro_early_fast
  }
  default {
    error "memory derate: unknown corner role $macro_role"
  }
}
set_timing_derate -late -cell_delay $macro_late $typical_only
set_timing_derate -early -cell_delay $macro_early $typical_only
set_timing_derate -late -cell_check $macro_late $typical_only
set_timing_derate -early -cell_check [expr {$macro_role eq "slow" ? $macro_late_slow : 1.10}] $typical_only

# Hold scan shift on. The same port is held at 0 in the functional mode.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive while the chains shift. They are asynchronous and toggle only in the functional mode.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports, 40% of clk
set core_inputs [get_ports -filter "direction == input" {key_* desc_* pay_in_* pay_out_* cpl_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {key_* desc_* pay_in_* pay_out_* cpl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring ports and chain 7, 40% of ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[7]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets, 40% of clk. Held constant above, so no path starts here.
set_input_delay {*}$core_clock -max 4000 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n ring_rst_n}]

# Bound the crossings between clk and ring_clk to one core period. No chain crosses, and the
# functional crossings keep the bound that they have in the functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound, ring to core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between the two clock domains.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
