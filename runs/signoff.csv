name,figure,value
ponagg,bench_carried_gbps,9.953
ponagg,bench_cycles,34337
ponagg,cell_area_um2,856600
ponagg,core_area_um2,8.6637e+06
ponagg,die_area_um2,8.69916e+06
ponagg,excepted_endpoints,1444
ponagg,exceptions,12
ponagg,hold_slack_ns,0.032645
ponagg,max_delays_ns,8
ponagg,period_ns,8.696
ponagg,power_mw,240.322
ponagg,setup_slack_ns,0.261615
ponagg,synth_cells,31688
ponagg,timed_endpoints,34362
ponagg,wire_length_um,4.47591e+06
ponagg_channel,bench_carried_gbps,9.953
ponagg_channel,bench_cycles,34337
ponagg_channel,cell_area_um2,715325
ponagg_channel,core_area_um2,1.57645e+06
ponagg_channel,die_area_um2,1.59311e+06
ponagg_channel,excepted_endpoints,0
ponagg_channel,exceptions,4
ponagg_channel,hold_slack_ns,0.014287
ponagg_channel,period_ns,8.696
ponagg_channel,power_mw,47.2975
ponagg_channel,setup_slack_ns,0.1813
ponagg_channel,synth_cells,26173
ponagg_channel,timed_endpoints,30326
ponagg_channel,wire_length_um,2.27074e+06
