name,figure,value
penola_dsc,bench_frame_cycles,256
penola_dsc,bench_lane_latency_spread_cycles,0
penola_dsc,bench_lane_spectrum_skew,4
penola_dsc,bench_spectrum_latency_cycles,7
penola_dsc,cell_area_um2,2.04338e+06
penola_dsc,core_area_um2,6.09354e+06
penola_dsc,die_area_um2,6.23617e+06
penola_dsc,excepted_endpoints,1392
penola_dsc,exceptions,12
penola_dsc,hold_slack_ns,0.036484
penola_dsc,max_delays_ns,7.8125
penola_dsc,multicycles,3
penola_dsc,period_ns,7.8125
penola_dsc,power_mw,163.159
penola_dsc,setup_slack_ns,0.771229
penola_dsc,synth_cells,104437
penola_dsc,timed_endpoints,99266
penola_dsc,wire_length_um,7.16121e+06
