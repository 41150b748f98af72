# Rundu-KVB: the specification's limits for the speed grade kvb9600,
# clk at 0.833 ns (a 9,600 MT/s channel divided by eight).
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR drop is a target at SS, 0.63 V, 100 C. Macro power scales with the
# clock from the 1.067 GHz figures: 4.0, 1.5 and 1.0 mW times 1.2 / 1.067.
corner = "SS"
macro_mw.fakeram7_64x256 = 4.5
macro_mw.fakeregfile_64x64 = 1.69
macro_mw.fakeram7_256x32 = 1.13

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# East edge
[[timing.port]]
name = ["k_*", "v_*", "rescale_*", "score_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# North edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Clocks, resets and scan ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[goal]]
figure = "bench_page_cycles"
max = 140

# The same outline as kvb: die 205.200 by 256.500 um
[[goal]]
figure = "die_area_um2"
max = 52634
