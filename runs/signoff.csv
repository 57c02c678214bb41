name,figure,value
cpr_top,bench_lanes,6
cpr_top,bench_symbols_per_cycle,6
cpr_top,cell_area_um2,4049.08
cpr_top,core_area_um2,279171
cpr_top,die_area_um2,280406
cpr_top,excepted_endpoints,1420
cpr_top,exceptions,16
cpr_top,hold_slack_ns,0.003748
cpr_top,lane_occupancy,1
cpr_top,max_delays_ns,10.888
cpr_top,period_ns,0.888
cpr_top,power_mw,601.513
cpr_top,setup_slack_ns,0.017453
cpr_top,synth_cells,11186
cpr_top,timed_endpoints,18624
cpr_top,wire_length_um,776094
cpr_top_eco1,bench_lanes,6
cpr_top_eco1,bench_symbols_per_cycle,6
cpr_top_eco1,cell_area_um2,4129.87
cpr_top_eco1,core_area_um2,279171
cpr_top_eco1,die_area_um2,280406
cpr_top_eco1,excepted_endpoints,1452
cpr_top_eco1,exceptions,16
cpr_top_eco1,hold_slack_ns,0.003759
cpr_top_eco1,lane_occupancy,1
cpr_top_eco1,max_delays_ns,10.888
cpr_top_eco1,period_ns,0.888
cpr_top_eco1,power_mw,601.637
cpr_top_eco1,setup_slack_ns,0.019792
cpr_top_eco1,synth_cells,11878
cpr_top_eco1,timed_endpoints,18752
cpr_top_eco1,wire_length_um,783899
cpr_tributary,bench_lanes,6
cpr_tributary,bench_symbols_per_cycle,6
cpr_tributary,cell_area_um2,9489.22
cpr_tributary,core_area_um2,25213.6
cpr_tributary,die_area_um2,25648.3
cpr_tributary,excepted_endpoints,0
cpr_tributary,exceptions,4
cpr_tributary,hold_slack_ns,0.006945
cpr_tributary,lane_occupancy,1
cpr_tributary,period_ns,0.888
cpr_tributary,power_mw,72.0437
cpr_tributary,setup_slack_ns,0.006169
cpr_tributary,synth_cells,71655
cpr_tributary,timed_endpoints,26424
cpr_tributary,wire_length_um,366980
