name,figure,value
penola_dsc,bench_frame_cycles,256
penola_dsc,bench_lane_latency_spread_cycles,0
penola_dsc,bench_lane_spectrum_skew,4
penola_dsc,bench_spectrum_latency_cycles,7
penola_dsc,cell_area_um2,2.05367e+06
penola_dsc,core_area_um2,6.09354e+06
penola_dsc,die_area_um2,6.23617e+06
penola_dsc,excepted_endpoints,1392
penola_dsc,exceptions,12
penola_dsc,hold_slack_ns,0.049941
penola_dsc,max_delays_ns,7.8125
penola_dsc,multicycles,3
penola_dsc,period_ns,7.8125
penola_dsc,power_mw,170.491
penola_dsc,setup_slack_ns,0.231328
penola_dsc,synth_cells,105265
penola_dsc,timed_endpoints,97850
penola_dsc,wire_length_um,7.85496e+06
penola_dsc_b,bench_frame_cycles,256
penola_dsc_b,bench_lane_latency_spread_cycles,0
penola_dsc_b,bench_lane_spectrum_skew,4
penola_dsc_b,bench_spectrum_latency_cycles,7
penola_dsc_b,cell_area_um2,2.27539e+06
penola_dsc_b,core_area_um2,6.09354e+06
penola_dsc_b,die_area_um2,6.23617e+06
penola_dsc_b,excepted_endpoints,1392
penola_dsc_b,exceptions,12
penola_dsc_b,hold_slack_ns,0.046364
penola_dsc_b,max_delays_ns,7.8125
penola_dsc_b,multicycles,3
penola_dsc_b,period_ns,7.8125
penola_dsc_b,power_mw,162.438
penola_dsc_b,setup_slack_ns,0.221597
penola_dsc_b,synth_cells,112163
penola_dsc_b,timed_endpoints,109914
penola_dsc_b,wire_length_um,8.48845e+06
penola_dsc_b146,bench_frame_cycles,256
penola_dsc_b146,bench_lane_latency_spread_cycles,0
penola_dsc_b146,bench_lane_spectrum_skew,4
penola_dsc_b146,bench_spectrum_latency_cycles,7
penola_dsc_b146,cell_area_um2,2.29004e+06
penola_dsc_b146,core_area_um2,6.09354e+06
penola_dsc_b146,die_area_um2,6.23617e+06
penola_dsc_b146,excepted_endpoints,1392
penola_dsc_b146,exceptions,12
penola_dsc_b146,hold_slack_ns,0.028841
penola_dsc_b146,max_delays_ns,6.83594
penola_dsc_b146,multicycles,3
penola_dsc_b146,period_ns,6.83594
penola_dsc_b146,power_mw,189.656
penola_dsc_b146,setup_slack_ns,0.158553
penola_dsc_b146,synth_cells,112334
penola_dsc_b146,timed_endpoints,110122
penola_dsc_b146,wire_length_um,8.70775e+06
