# Clock and on-chip variation of the small layout, as the block's constraints set them
create_clock -name clk -period 500 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
