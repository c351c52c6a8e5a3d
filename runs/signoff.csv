name,figure,value
rtxq,bench_bytes_per_kcycle,1000
rtxq,cell_area_um2,654937
rtxq,core_area_um2,2.45437e+06
rtxq,die_area_um2,2.52421e+06
rtxq,excepted_endpoints,9562
rtxq,exceptions,16
rtxq,hold_slack_ns,0.034402
rtxq,max_delays_ns,67.407
rtxq,period_ns,7.407
rtxq,power_mw,38.5361
rtxq,setup_slack_ns,0.405826
rtxq,synth_cells,38890
rtxq,timed_endpoints,29172
rtxq,wire_length_um,2.89423e+06
rtxq_eco,bench_bytes_per_kcycle,1000
rtxq_eco,cell_area_um2,656784
rtxq_eco,core_area_um2,2.45437e+06
rtxq_eco,die_area_um2,2.52421e+06
rtxq_eco,excepted_endpoints,9566
rtxq_eco,exceptions,16
rtxq_eco,hold_slack_ns,0.034351
rtxq_eco,max_delays_ns,67.407
rtxq_eco,period_ns,7.407
rtxq_eco,power_mw,38.571
rtxq_eco,setup_slack_ns,0.404397
rtxq_eco,synth_cells,39170
rtxq_eco,timed_endpoints,29180
rtxq_eco,wire_length_um,2.91376e+06
