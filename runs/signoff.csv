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
ponagg_channel,cell_area_um2,721253
ponagg_channel,core_area_um2,1.57645e+06
ponagg_channel,die_area_um2,1.59311e+06
ponagg_channel,excepted_endpoints,0
ponagg_channel,exceptions,3
ponagg_channel,hold_slack_ns,0.035116
ponagg_channel,period_ns,8.696
ponagg_channel,power_mw,46.9988
ponagg_channel,setup_slack_ns,0.712613
ponagg_channel,synth_cells,26106
ponagg_channel,timed_endpoints,36971
ponagg_channel,wire_length_um,2.26839e+06
