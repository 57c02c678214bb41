name,figure,value
cpr_tributary,bench_lanes,6
cpr_tributary,bench_symbols_per_cycle,6
cpr_tributary,cell_area_um2,9603.18
cpr_tributary,core_area_um2,24333.4
cpr_tributary,die_area_um2,24760.3
cpr_tributary,excepted_endpoints,0
cpr_tributary,exceptions,4
cpr_tributary,hold_slack_ns,-0.003541
cpr_tributary,lane_occupancy,1
cpr_tributary,period_ns,0.888
cpr_tributary,power_mw,71.8571
cpr_tributary,setup_slack_ns,-0.018322
cpr_tributary,synth_cells,72005
cpr_tributary,timed_endpoints,26244
cpr_tributary,wire_length_um,378474
