name,figure,value
newent_dmx,bench_clock_to_car_min_ns,0
newent_dmx,bench_clock_to_car_ns,0
newent_dmx,bench_cycles_per_carrier_sample,4
newent_dmx,bench_latency_cycles,66
newent_dmx,cell_area_um2,709690
newent_dmx,core_area_um2,3.33052e+06
newent_dmx,die_area_um2,3.41704e+06
newent_dmx,excepted_endpoints,5356
newent_dmx,exceptions,8
newent_dmx,hold_slack_ns,0.075138
newent_dmx,max_delays_ns,47.2727
newent_dmx,period_ns,7.2727
newent_dmx,power_mw,58.1896
newent_dmx,setup_slack_ns,0.691195
newent_dmx,synth_cells,33418
newent_dmx,timed_endpoints,28388
newent_dmx,wire_length_um,3.07936e+06
newent_dmx-ab,bench_clock_to_car_min_ns,0
newent_dmx-ab,bench_clock_to_car_ns,0
newent_dmx-ab,bench_cycles_per_carrier_sample,4
newent_dmx-ab,bench_latency_cycles,66
newent_dmx-ab,cell_area_um2,716630
newent_dmx-ab,core_area_um2,3.33052e+06
newent_dmx-ab,die_area_um2,3.41704e+06
newent_dmx-ab,excepted_endpoints,5374
newent_dmx-ab,exceptions,8
newent_dmx-ab,hold_slack_ns,0.075138
newent_dmx-ab,max_delays_ns,47.2727
newent_dmx-ab,period_ns,7.2727
newent_dmx-ab,power_mw,58.6056
newent_dmx-ab,setup_slack_ns,0.129317
newent_dmx-ab,synth_cells,33703
newent_dmx-ab,timed_endpoints,28406
newent_dmx-ab,wire_length_um,3.138e+06
newent_dmx-abs,bench_clock_to_car_min_ns,0
newent_dmx-abs,bench_clock_to_car_ns,0
newent_dmx-abs,bench_cycles_per_carrier_sample,4
newent_dmx-abs,bench_latency_cycles,66
newent_dmx-abs,cell_area_um2,736416
newent_dmx-abs,core_area_um2,3.33052e+06
newent_dmx-abs,die_area_um2,3.41704e+06
newent_dmx-abs,excepted_endpoints,5508
newent_dmx-abs,exceptions,8
newent_dmx-abs,hold_slack_ns,0.075611
newent_dmx-abs,max_delays_ns,47.2727
newent_dmx-abs,period_ns,7.2727
newent_dmx-abs,power_mw,59.1872
newent_dmx-abs,setup_slack_ns,0.299343
newent_dmx-abs,synth_cells,33703
newent_dmx-abs,timed_endpoints,28674
newent_dmx-abs,wire_length_um,3.18036e+06
newent_dmx-absc,bench_clock_to_car_min_ns,0
newent_dmx-absc,bench_clock_to_car_ns,0
newent_dmx-absc,bench_cycles_per_carrier_sample,4
newent_dmx-absc,bench_latency_cycles,66
newent_dmx-absc,cell_area_um2,736416
newent_dmx-absc,core_area_um2,3.33052e+06
newent_dmx-absc,die_area_um2,3.41704e+06
newent_dmx-absc,excepted_endpoints,5516
newent_dmx-absc,exceptions,8
newent_dmx-absc,hold_slack_ns,0.075611
newent_dmx-absc,max_delays_ns,47.2727
newent_dmx-absc,period_ns,7.2727
newent_dmx-absc,power_mw,59.0638
newent_dmx-absc,setup_slack_ns,0.296779
newent_dmx-absc,synth_cells,33844
newent_dmx-absc,timed_endpoints,28678
newent_dmx-absc,wire_length_um,3.19226e+06
newent_dmx_compact,bench_clock_to_car_min_ns,0
newent_dmx_compact,bench_clock_to_car_ns,0
newent_dmx_compact,bench_cycles_per_carrier_sample,4
newent_dmx_compact,bench_latency_cycles,66
newent_dmx_compact,cell_area_um2,735429
newent_dmx_compact,core_area_um2,2.80612e+06
newent_dmx_compact,die_area_um2,2.88e+06
newent_dmx_compact,excepted_endpoints,5520
newent_dmx_compact,exceptions,8
newent_dmx_compact,hold_slack_ns,0.086248
newent_dmx_compact,max_delays_ns,47.2727
newent_dmx_compact,period_ns,7.2727
newent_dmx_compact,power_mw,58.9469
newent_dmx_compact,setup_slack_ns,0.675535
newent_dmx_compact,synth_cells,33844
newent_dmx_compact,timed_endpoints,28686
newent_dmx_compact,wire_length_um,2.98837e+06
newent_dmx_f160,bench_clock_to_car_min_ns,0
newent_dmx_f160,bench_clock_to_car_ns,0
newent_dmx_f160,bench_cycles_per_carrier_sample,4
newent_dmx_f160,bench_latency_cycles,66
newent_dmx_f160,cell_area_um2,744936
newent_dmx_f160,core_area_um2,3.33052e+06
newent_dmx_f160,die_area_um2,3.41704e+06
newent_dmx_f160,excepted_endpoints,5566
newent_dmx_f160,exceptions,8
newent_dmx_f160,hold_slack_ns,0.079194
newent_dmx_f160,max_delays_ns,46.25
newent_dmx_f160,period_ns,6.25
newent_dmx_f160,power_mw,65.7291
newent_dmx_f160,setup_slack_ns,0.14517
newent_dmx_f160,synth_cells,33831
newent_dmx_f160,timed_endpoints,29280
newent_dmx_f160,wire_length_um,3.23461e+06
newent_dmx_lp,bench_clock_to_car_min_ns,0
newent_dmx_lp,bench_clock_to_car_ns,0
newent_dmx_lp,bench_cycles_per_carrier_sample,4
newent_dmx_lp,bench_latency_cycles,66
newent_dmx_lp,cell_area_um2,771574
newent_dmx_lp,core_area_um2,2.80612e+06
newent_dmx_lp,die_area_um2,2.88e+06
newent_dmx_lp,excepted_endpoints,6314
newent_dmx_lp,exceptions,8
newent_dmx_lp,hold_slack_ns,0.077217
newent_dmx_lp,max_delays_ns,47.2727
newent_dmx_lp,period_ns,7.2727
newent_dmx_lp,power_mw,47.5064
newent_dmx_lp,setup_slack_ns,0.640841
newent_dmx_lp,synth_cells,37767
newent_dmx_lp,timed_endpoints,28858
newent_dmx_lp,wire_length_um,3.31187e+06
