name,figure,value
kvb,bench_page_cycles,128
kvb,bench_page_cycles_slow_score,149.7
kvb,cell_area_um2,11429.6
kvb,core_area_um2,50441
kvb,die_area_um2,52633.8
kvb,excepted_endpoints,44563
kvb,exceptions,14
kvb,hold_slack_ns,0.011823
kvb,max_delays_ns,10.937
kvb,period_ns,0.937
kvb,power_mw,96.4542
kvb,setup_slack_ns,0.016985
kvb,synth_cells,45109
kvb,timed_endpoints,116326
kvb,wire_length_um,758783
