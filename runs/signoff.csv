name,figure,value
dpe,bench_cycles,146450
dpe,bench_payload_gbps,50.47
dpe,cell_area_um2,24270.4
dpe,core_area_um2,56425.8
dpe,die_area_um2,62007.8
dpe,excepted_endpoints,294
dpe,exceptions,13
dpe,hold_slack_ns,0.003652
dpe,max_delays_ns,0.943
dpe,period_ns,0.943
dpe,power_mw,102.442
dpe,setup_slack_ns,0.003898
dpe,synth_cells,162616
dpe,timed_endpoints,98478
dpe,wire_length_um,1.36693e+06
