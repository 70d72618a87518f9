name,figure,value
ponagg_channel,bench_carried_gbps,9.954
ponagg_channel,bench_cycles,37757
ponagg_channel,cell_area_um2,750888
ponagg_channel,core_area_um2,1.657e+06
ponagg_channel,die_area_um2,1.67412e+06
ponagg_channel,excepted_endpoints,0
ponagg_channel,exceptions,4
ponagg_channel,hold_slack_ns,0.045664
ponagg_channel,period_ns,8.696
ponagg_channel,power_mw,48.1001
ponagg_channel,setup_slack_ns,0.15573
ponagg_channel,synth_cells,28289
ponagg_channel,timed_endpoints,33126
ponagg_channel,wire_length_um,2.46712e+06
