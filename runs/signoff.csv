name,figure,value
fap,bench_latency_cycles,786
fap,bench_line_cycles,8192
fap,cell_area_um2,2.94805e+06
fap,core_area_um2,6.22283e+06
fap,die_area_um2,6.3327e+06
fap,excepted_endpoints,1672
fap,exceptions,8
fap,hold_slack_ns,0.038336
fap,max_delays_ns,6.25
fap,multicycles,3
fap,period_ns,6.25
fap,power_mw,123.912
fap,setup_slack_ns,0.134578
fap,synth_cells,123575
fap,timed_endpoints,113770
fap,wire_length_um,7.84909e+06
fap_compact,bench_latency_cycles,786
fap_compact,bench_line_cycles,8192
fap_compact,cell_area_um2,2.91712e+06
fap_compact,core_area_um2,5.58746e+06
fap_compact,die_area_um2,5.69914e+06
fap_compact,excepted_endpoints,1672
fap_compact,exceptions,8
fap_compact,hold_slack_ns,0.020182
fap_compact,max_delays_ns,6.25
fap_compact,multicycles,3
fap_compact,period_ns,6.25
fap_compact,power_mw,120.983
fap_compact,setup_slack_ns,0.471298
fap_compact,synth_cells,123575
fap_compact,timed_endpoints,113770
fap_compact,wire_length_um,7.66862e+06
fap_eco,bench_latency_cycles,786
fap_eco,bench_line_cycles,8192
fap_eco,cell_area_um2,2.95052e+06
fap_eco,cells_added_resized,354
fap_eco,core_area_um2,6.22283e+06
fap_eco,die_area_um2,6.3327e+06
fap_eco,excepted_endpoints,1672
fap_eco,exceptions,8
fap_eco,hold_slack_ns,0.054741
fap_eco,max_delays_ns,6.25
fap_eco,multicycles,3
fap_eco,period_ns,6.25
fap_eco,power_mw,123.906
fap_eco,setup_slack_ns,0.134578
fap_eco,synth_cells,123575
fap_eco,timed_endpoints,113770
fap_eco,wire_length_um,7.81028e+06
fap_low_power,bench_latency_cycles,786
fap_low_power,bench_line_cycles,8192
fap_low_power,cell_area_um2,2.82184e+06
fap_low_power,core_area_um2,5.58746e+06
fap_low_power,die_area_um2,5.69914e+06
fap_low_power,excepted_endpoints,1672
fap_low_power,exceptions,8
fap_low_power,hold_slack_ns,0.083113
fap_low_power,max_delays_ns,6.25
fap_low_power,multicycles,3
fap_low_power,period_ns,6.25
fap_low_power,power_mw,104.732
fap_low_power,setup_slack_ns,0.481903
fap_low_power,synth_cells,123575
fap_low_power,timed_endpoints,110620
fap_low_power,wire_length_um,7.58522e+06
fap_metal_eco,bench_latency_cycles,786
fap_metal_eco,bench_line_cycles,8192
fap_metal_eco,cell_area_um2,2.84422e+06
fap_metal_eco,core_area_um2,5.58746e+06
fap_metal_eco,die_area_um2,5.69914e+06
fap_metal_eco,excepted_endpoints,1672
fap_metal_eco,exceptions,8
fap_metal_eco,hold_slack_ns,0.071783
fap_metal_eco,max_delays_ns,6.25
fap_metal_eco,multicycles,3
fap_metal_eco,period_ns,6.25
fap_metal_eco,power_mw,106.734
fap_metal_eco,setup_slack_ns,0.257343
fap_metal_eco,synth_cells,123237
fap_metal_eco,timed_endpoints,111234
fap_metal_eco,wire_length_um,7.62936e+06
fap_spare,bench_latency_cycles,786
fap_spare,bench_line_cycles,8192
fap_spare,cell_area_um2,2.84422e+06
fap_spare,core_area_um2,5.58746e+06
fap_spare,die_area_um2,5.69914e+06
fap_spare,excepted_endpoints,1672
fap_spare,exceptions,8
fap_spare,hold_slack_ns,0.071783
fap_spare,max_delays_ns,6.25
fap_spare,multicycles,3
fap_spare,period_ns,6.25
fap_spare,power_mw,106.727
fap_spare,setup_slack_ns,0.257067
fap_spare,synth_cells,123575
fap_spare,timed_endpoints,111228
fap_spare,wire_length_um,7.62003e+06
