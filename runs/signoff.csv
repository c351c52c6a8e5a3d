name,figure,value
rtxq,bench_bytes_per_kcycle,1000
rtxq,cell_area_um2,660578
rtxq,core_area_um2,2.45437e+06
rtxq,die_area_um2,2.52421e+06
rtxq,excepted_endpoints,9558
rtxq,exceptions,16
rtxq,hold_slack_ns,0.024994
rtxq,max_delays_ns,67.407
rtxq,period_ns,7.407
rtxq,power_mw,39.8983
rtxq,setup_slack_ns,0.254217
rtxq,synth_cells,38890
rtxq,timed_endpoints,29170
rtxq,wire_length_um,2.94144e+06
rtxq_eco,bench_bytes_per_kcycle,1000
rtxq_eco,cell_area_um2,662552
rtxq_eco,core_area_um2,2.45437e+06
rtxq_eco,die_area_um2,2.52421e+06
rtxq_eco,excepted_endpoints,9562
rtxq_eco,exceptions,16
rtxq_eco,hold_slack_ns,0.024702
rtxq_eco,max_delays_ns,67.407
rtxq_eco,period_ns,7.407
rtxq_eco,power_mw,39.9463
rtxq_eco,setup_slack_ns,0.253716
rtxq_eco,synth_cells,39170
rtxq_eco,timed_endpoints,29178
rtxq_eco,wire_length_um,2.96584e+06
