name,figure,value
sqm_chip,bench_sustained_msps,30.001
sqm_chip,cell_area_um2,1.13611e+06
sqm_chip,core_area_um2,4.31524e+06
sqm_chip,die_area_um2,8.289e+06
sqm_chip,excepted_endpoints,23590
sqm_chip,exceptions,28
sqm_chip,hold_slack_ns,0.083739
sqm_chip,max_delays_ns,115.666
sqm_chip,period_ns,8.333
sqm_chip,power_mw,42.4229
sqm_chip,setup_slack_ns,0.900439
sqm_chip,synth_cells,35963
sqm_chip,timed_endpoints,70425
sqm_chip,wire_length_um,4.29145e+06
