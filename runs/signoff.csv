name,figure,value
ec_engine,bench_parity_latency_cycles,7
ec_engine,bench_stripe_cycles,1005.3
ec_engine,cell_area_um2,11255.9
ec_engine,core_area_um2,39366
ec_engine,die_area_um2,41134.3
ec_engine,excepted_endpoints,10672
ec_engine,exceptions,8
ec_engine,hold_slack_ns,0.005025
ec_engine,max_delays_ns,0.941
ec_engine,period_ns,0.941
ec_engine,power_mw,77.777
ec_engine,setup_slack_ns,0.005389
ec_engine,synth_cells,78032
ec_engine,timed_endpoints,58496
ec_engine,wire_length_um,735616
