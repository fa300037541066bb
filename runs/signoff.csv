name,figure,value
lpm_partition,bench_accept_pct,82.4
lpm_partition,bench_key_to_result_cycles,42
lpm_partition,cell_area_um2,6559.34
lpm_partition,core_area_um2,17740.9
lpm_partition,die_area_um2,18337
lpm_partition,excepted_endpoints,4
lpm_partition,exceptions,4
lpm_partition,hold_slack_ns,0.003289
lpm_partition,period_ns,0.8889
lpm_partition,power_mw,18.1157
lpm_partition,setup_slack_ns,0.046164
lpm_partition,synth_cells,31412
lpm_partition,timed_endpoints,39405
lpm_partition,wire_length_um,399278
takahe_lpm,bench_accept_pct,82.4
takahe_lpm,bench_key_to_result_cycles,42
takahe_lpm,cell_area_um2,8082.67
takahe_lpm,core_area_um2,274971
takahe_lpm,die_area_um2,277247
takahe_lpm,excepted_endpoints,1664
takahe_lpm,exceptions,13
takahe_lpm,hold_slack_ns,0.002842
takahe_lpm,max_delays_ns,0.444
takahe_lpm,multicycles,3
takahe_lpm,period_ns,0.8889
takahe_lpm,power_mw,190.818
takahe_lpm,setup_slack_ns,0.078739
takahe_lpm,synth_cells,32871
takahe_lpm,timed_endpoints,55175
takahe_lpm,wire_length_um,1.27956e+06
takahe_lpm_eco,bench_accept_pct,81.9
takahe_lpm_eco,bench_key_to_result_cycles,42
takahe_lpm_eco,cell_area_um2,7922.35
takahe_lpm_eco,core_area_um2,285150
takahe_lpm_eco,die_area_um2,287467
takahe_lpm_eco,excepted_endpoints,1664
takahe_lpm_eco,exceptions,13
takahe_lpm_eco,hold_slack_ns,0.009427
takahe_lpm_eco,max_delays_ns,0.444
takahe_lpm_eco,multicycles,3
takahe_lpm_eco,period_ns,0.8889
takahe_lpm_eco,power_mw,388.658
takahe_lpm_eco,setup_slack_ns,0.0378
takahe_lpm_eco,synth_cells,39997
takahe_lpm_eco,timed_endpoints,54852
takahe_lpm_eco,wire_length_um,1.28539e+06
