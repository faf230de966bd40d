name,figure,value
jinjar_ppp,bench_dump_cycles,6255
jinjar_ppp,cell_area_um2,612870
jinjar_ppp,core_area_um2,1.00711e+07
jinjar_ppp,die_area_um2,1.03857e+07
jinjar_ppp,excepted_endpoints,3432
jinjar_ppp,exceptions,10
jinjar_ppp,hold_slack_ns,0.045106
jinjar_ppp,max_delays_ns,48.333
jinjar_ppp,period_ns,8.333
jinjar_ppp,power_mw,216.696
jinjar_ppp,setup_slack_ns,0.21494
jinjar_ppp,synth_cells,25443
jinjar_ppp,timed_endpoints,34956
jinjar_ppp,wire_length_um,2.68299e+06
ppp_lane,bench_dump_cycles,6255
ppp_lane,cell_area_um2,450490
ppp_lane,core_area_um2,2.04694e+06
ppp_lane,die_area_um2,2.07143e+06
ppp_lane,excepted_endpoints,0
ppp_lane,exceptions,4
ppp_lane,hold_slack_ns,0.052224
ppp_lane,period_ns,8.333
ppp_lane,power_mw,44.7077
ppp_lane,setup_slack_ns,0.163826
ppp_lane,synth_cells,28094
ppp_lane,timed_endpoints,16393
ppp_lane,wire_length_um,1.39832e+06
