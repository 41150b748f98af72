name,figure,value
kvb,bench_page_cycles,128
kvb,bench_page_cycles_slow_score,149.7
kvb,cell_area_um2,11533.7
kvb,core_area_um2,50441
kvb,die_area_um2,52633.8
kvb,excepted_endpoints,44585
kvb,exceptions,16
kvb,hold_slack_ns,0.009222
kvb,max_delays_ns,10.937
kvb,period_ns,0.937
kvb,power_mw,96.4698
kvb,setup_slack_ns,0.025907
kvb,synth_cells,44861
kvb,timed_endpoints,116331
kvb,wire_length_um,761189
kvb9600,bench_page_cycles,128
kvb9600,bench_page_cycles_slow_score,149.7
kvb9600,cell_area_um2,11324.7
kvb9600,core_area_um2,50441
kvb9600,die_area_um2,52633.8
kvb9600,excepted_endpoints,44585
kvb9600,exceptions,16
kvb9600,hold_slack_ns,0.005074
kvb9600,max_delays_ns,10.833
kvb9600,period_ns,0.833
kvb9600,power_mw,105.637
kvb9600,setup_slack_ns,0.03271
kvb9600,synth_cells,45034
kvb9600,timed_endpoints,116331
kvb9600,wire_length_um,754029
