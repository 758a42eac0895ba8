name,figure,value
ec_engine,bench_parity_latency_cycles,7
ec_engine,bench_stripe_cycles,1005.3
ec_engine,cell_area_um2,11471
ec_engine,core_area_um2,39366
ec_engine,die_area_um2,41134.3
ec_engine,excepted_endpoints,10672
ec_engine,exceptions,8
ec_engine,hold_slack_ns,0.000514
ec_engine,max_delays_ns,0.941
ec_engine,period_ns,0.941
ec_engine,power_mw,76.8517
ec_engine,setup_slack_ns,0.010601
ec_engine,synth_cells,80126
ec_engine,timed_endpoints,60800
ec_engine,wire_length_um,677890
