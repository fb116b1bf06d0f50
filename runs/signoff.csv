name,figure,value
sqm_chip,hold_slack_ns,0.064249
sqm_chip,period_ns,8.333
sqm_chip,power_mw,71.302
sqm_chip,setup_slack_ns,0.68275
