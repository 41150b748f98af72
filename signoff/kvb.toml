include = ["signoff/kvb.limits.toml", "signoff/frozen.toml"]
design = "design.json"

[files]
synth = "build/kvb/synth.v"
def = "build/kvb/final.def"
gds = "build/kvb/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kvb.sdc"]
vars = { KVB_MODE = "func", KVB_GRADE = "kvb" }

[[mode]]
name = "shift"
sdc = ["constraints/kvb.sdc"]
vars = { KVB_MODE = "shift", KVB_GRADE = "kvb" }

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arid"]
reason = "every read is a 64-beat INCR burst of 32-byte beats with ID 0"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_rid"]
reason = "bit 1 of the response alone tells OKAY and EXOKAY from SLVERR and DECERR, and every read uses ID 0, so beats return in order"

[[allow]]
what = "unread_input"
names = ["score_data[63]", "score_data[73]", "score_data[74]", "score_data[75]", "score_data[76]", "score_data[77]", "score_data[78]", "score_data[79]", "score_data[80]", "score_data[81]", "score_data[82]", "score_data[83]", "score_data[84]", "score_data[85]", "score_data[86]", "score_data[87]", "score_data[88]", "score_data[89]", "score_data[90]", "score_data[91]", "score_data[92]", "score_data[93]", "score_data[94]", "score_data[95]"]
reason = "the sign of the row sum and the reserved bits 95:73 of a score return are ignored"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are 32-bit words, and none has a writable bit above 23"

# Directed bench of the shortest resets, beside the locked one
[[extra_bench]]
top = "kvb_reset_min_tb"
files = ["tb/kvb_reset_min_tb.sv"]
plusargs = ["+part=core", "+part=apb"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low and leaves scan_in unread"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous; two-flop synchronizers in clk and in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asynchronous; two-flop synchronizer in pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and the scan muxes pass scan data only"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request from the APB slave into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase acknowledge from the register file into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held while the request is high, and read in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held while the acknowledge is high, and sampled in pclk only once the synchronized acknowledge is seen"

# Coverage
[[coverage.exclude]]
module = "kvb_context"
text = ["default: begin"]
reason = "reset and every arm of the case load one of the six codes FREE to V_DRAIN, so the two spare codes of the 3-bit state appear only as a power-up value before the reset synchronizer asserts, and no input reaches the default arm that clears them"

