name,figure,value
ponagg,bench_carried_gbps,9.953
ponagg,bench_cycles,34245
ponagg,cell_area_um2,1.01837e+06
ponagg,core_area_um2,8.6637e+06
ponagg,die_area_um2,8.69916e+06
ponagg,excepted_endpoints,1732
ponagg,exceptions,12
ponagg,hold_slack_ns,0.016027
ponagg,max_delays_ns,48
ponagg,period_ns,8.696
ponagg,power_mw,251.607
ponagg,setup_slack_ns,0.22054
ponagg,synth_cells,48492
ponagg,timed_endpoints,47745
ponagg,wire_length_um,5.49706e+06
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
