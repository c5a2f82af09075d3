name,figure,value
chindwin_pbch,bench_acs_units,32
chindwin_pbch,bench_hypothesis_cycles,829
chindwin_pbch,bench_search_cycles,5820
chindwin_pbch,cell_area_um2,1.13708e+06
chindwin_pbch,core_area_um2,2.96032e+06
chindwin_pbch,die_area_um2,3.05284e+06
chindwin_pbch,die_aspect_ratio,3.50209
chindwin_pbch,excepted_endpoints,7342
chindwin_pbch,exceptions,10
chindwin_pbch,hold_slack_ns,-0.09303
chindwin_pbch,hypothesis_cycles_over_limit,-121
chindwin_pbch,max_delays_ns,7.3
chindwin_pbch,period_ns,7.3
chindwin_pbch,power_mw,47.4064
chindwin_pbch,search_cycles_over_limit,-1880
chindwin_pbch,setup_slack_ns,-1.51226
chindwin_pbch,synth_cells,71615
chindwin_pbch,timed_endpoints,32932
chindwin_pbch,wire_length_um,4.73559e+06
