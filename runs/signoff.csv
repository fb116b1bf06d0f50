name,figure,value
sqm_chip,bench_sustained_msps,30
sqm_chip,cell_area_um2,1.168e+06
sqm_chip,core_area_um2,4.37951e+06
sqm_chip,die_area_um2,8.37e+06
sqm_chip,excepted_endpoints,23652
sqm_chip,exceptions,28
sqm_chip,hold_slack_ns,0.07282
sqm_chip,max_delays_ns,107
sqm_chip,period_ns,8.333
sqm_chip,power_mw,73.2121
sqm_chip,setup_slack_ns,0.727635
sqm_chip,synth_cells,45035
sqm_chip,timed_endpoints,69665
sqm_chip,wire_length_um,4.37522e+06
