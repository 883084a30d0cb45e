name,figure,value
dpe,bench_cycles,29440
dpe,bench_payload_gbps,44.8
dpe,cell_area_um2,22092
dpe,core_area_um2,56425.8
dpe,die_area_um2,62007.8
dpe,excepted_endpoints,318
dpe,exceptions,13
dpe,hold_slack_ns,-0.080465
dpe,max_delays_ns,0.943
dpe,period_ns,0.943
dpe,power_mw,67.496
dpe,setup_slack_ns,-0.343254
dpe,synth_cells,147202
dpe,timed_endpoints,83096
dpe,wire_length_um,1.29116e+06
