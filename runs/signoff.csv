name,figure,value
rfc,bench_issue_rate,1
rfc,bench_issue_to_operand_cycles,5
rfc,cell_area_um2,9132.52
rfc,core_area_um2,64685.2
rfc,die_area_um2,65793.1
rfc,excepted_endpoints,2261
rfc,exceptions,18
rfc,hold_slack_ns,0.008579
rfc,max_delays_ns,1.25
rfc,period_ns,1.25
rfc,power_mw,117.274
rfc,setup_slack_ns,0.207407
rfc,synth_cells,42110
rfc,timed_endpoints,54356
rfc,wire_length_um,1.1691e+06
