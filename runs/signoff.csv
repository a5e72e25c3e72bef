name,figure,value
newent_dmx,bench_cycles_per_carrier_sample,4
newent_dmx,bench_latency_cycles,66
newent_dmx,cell_area_um2,706008
newent_dmx,core_area_um2,3.33052e+06
newent_dmx,die_area_um2,3.41666e+06
newent_dmx,excepted_endpoints,4850
newent_dmx,exceptions,8
newent_dmx,hold_slack_ns,0.038085
newent_dmx,max_delays_ns,47.2727
newent_dmx,period_ns,7.2727
newent_dmx,power_mw,57.4854
newent_dmx,setup_slack_ns,1.03819
newent_dmx,synth_cells,33320
newent_dmx,timed_endpoints,28734
newent_dmx,wire_length_um,3.12237e+06
