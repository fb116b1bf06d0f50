name,figure,value
sqm_chip,bench_sustained_msps,30.001
sqm_chip,cell_area_um2,1.13128e+06
sqm_chip,core_area_um2,4.31702e+06
sqm_chip,die_area_um2,8.289e+06
sqm_chip,excepted_endpoints,23596
sqm_chip,exceptions,28
sqm_chip,hold_slack_ns,0.093896
sqm_chip,max_delays_ns,107
sqm_chip,period_ns,8.333
sqm_chip,power_mw,41.997
sqm_chip,setup_slack_ns,0.88958
sqm_chip,synth_cells,35974
sqm_chip,timed_endpoints,70425
sqm_chip,wire_length_um,4.26536e+06
