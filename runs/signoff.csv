name,figure,value
chindwin_pbch,bench_acs_units,32
chindwin_pbch,bench_hypothesis_cycles,829
chindwin_pbch,bench_search_cycles,5820
chindwin_pbch,cell_area_um2,1.15665e+06
chindwin_pbch,core_area_um2,2.96426e+06
chindwin_pbch,die_area_um2,3.05688e+06
chindwin_pbch,die_aspect_ratio,3.50672
chindwin_pbch,excepted_endpoints,7378
chindwin_pbch,exceptions,10
chindwin_pbch,hold_slack_ns,0.073955
chindwin_pbch,hypothesis_cycles_over_limit,-121
chindwin_pbch,max_delays_ns,7.3
chindwin_pbch,period_ns,7.3
chindwin_pbch,power_mw,47.9628
chindwin_pbch,search_cycles_over_limit,-1880
chindwin_pbch,setup_slack_ns,0.227847
chindwin_pbch,synth_cells,71754
chindwin_pbch,timed_endpoints,33040
chindwin_pbch,wire_length_um,4.95383e+06
chindwin_pbch_east,bench_acs_units,32
chindwin_pbch_east,bench_hypothesis_cycles,829
chindwin_pbch_east,bench_search_cycles,5820
chindwin_pbch_east,cell_area_um2,1.15894e+06
chindwin_pbch_east,core_area_um2,2.96426e+06
chindwin_pbch_east,die_area_um2,3.05688e+06
chindwin_pbch_east,die_aspect_ratio,3.50672
chindwin_pbch_east,eco_changed_cells,97
chindwin_pbch_east,excepted_endpoints,7378
chindwin_pbch_east,exceptions,10
chindwin_pbch_east,hold_slack_ns,0.073955
chindwin_pbch_east,hypothesis_cycles_over_limit,-121
chindwin_pbch_east,max_delays_ns,7.3
chindwin_pbch_east,period_ns,7.3
chindwin_pbch_east,power_mw,49.228
chindwin_pbch_east,search_cycles_over_limit,-1880
chindwin_pbch_east,setup_slack_ns,0.227848
chindwin_pbch_east,synth_cells,71754
chindwin_pbch_east,timed_endpoints,33040
chindwin_pbch_east,wire_length_um,5.07168e+06
