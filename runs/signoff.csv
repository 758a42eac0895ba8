name,figure,value
ec_engine,bench_parity_latency_cycles,7
ec_engine,bench_stripe_cycles,1024
ec_engine,cell_area_um2,11990.9
ec_engine,core_area_um2,39366
ec_engine,die_area_um2,41134.3
ec_engine,excepted_endpoints,12920
ec_engine,exceptions,8
ec_engine,hold_slack_ns,0.004137
ec_engine,max_delays_ns,0.941
ec_engine,period_ns,0.941
ec_engine,power_mw,79.5678
ec_engine,setup_slack_ns,0.007555
ec_engine,synth_cells,84627
ec_engine,timed_endpoints,64217
ec_engine,wire_length_um,725847
