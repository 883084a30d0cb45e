# Before the final report: resistance for M8 and M9, which the platform leaves at zero (PSM-0021),
# from the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Each port's net carries the port's name before the final netlist is written
source $::env(DPE_ROOT)/flow/port_names.tcl
