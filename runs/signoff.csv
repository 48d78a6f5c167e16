name,figure,value
rfc,bench_issue_rate,1
rfc,bench_issue_to_operand_cycles,5
rfc,cell_area_um2,9140.73
rfc,core_area_um2,64685.2
rfc,die_area_um2,65793.1
rfc,excepted_endpoints,2261
rfc,exceptions,18
rfc,hold_slack_ns,0.008059
rfc,max_delays_ns,1.25
rfc,period_ns,1.25
rfc,power_mw,89.2062
rfc,setup_slack_ns,0.143512
rfc,synth_cells,42185
rfc,timed_endpoints,54372
rfc,wire_length_um,1.16407e+06
rfc-compact,bench_issue_rate,1
rfc-compact,bench_issue_to_operand_cycles,5
rfc-compact,cell_area_um2,9495.4
rfc-compact,core_area_um2,51896.1
rfc-compact,die_area_um2,52889
rfc-compact,excepted_endpoints,2255
rfc-compact,exceptions,17
rfc-compact,hold_slack_ns,0.012172
rfc-compact,max_delays_ns,1.25
rfc-compact,period_ns,1.25
rfc-compact,power_mw,93.3913
rfc-compact,setup_slack_ns,0.145656
rfc-compact,synth_cells,42134
rfc-compact,timed_endpoints,66495
rfc-compact,wire_length_um,1.20737e+06
rfc-eco,bench_issue_rate,1
rfc-eco,bench_issue_to_operand_cycles,5
rfc-eco,cell_area_um2,9140.71
rfc-eco,core_area_um2,64685.2
rfc-eco,die_area_um2,65793.1
rfc-eco,excepted_endpoints,2261
rfc-eco,exceptions,18
rfc-eco,hold_slack_ns,0.008059
rfc-eco,max_delays_ns,1.25
rfc-eco,period_ns,1.25
rfc-eco,power_mw,88.8018
rfc-eco,setup_slack_ns,0.143511
rfc-eco,synth_cells,42242
rfc-eco,timed_endpoints,54372
rfc-eco,wire_length_um,1.16411e+06
