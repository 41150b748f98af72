name,figure,value
kvb,bench_page_cycles,128
kvb,bench_page_cycles_slow_score,149.7
kvb,cell_area_um2,11534.2
kvb,core_area_um2,50441
kvb,die_area_um2,52633.8
kvb,excepted_endpoints,44569
kvb,exceptions,14
kvb,hold_slack_ns,0.011823
kvb,max_delays_ns,10.937
kvb,period_ns,0.937
kvb,power_mw,96.4698
kvb,setup_slack_ns,0.017129
kvb,synth_cells,44900
kvb,timed_endpoints,116331
kvb,wire_length_um,760502
