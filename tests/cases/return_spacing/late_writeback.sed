# Case for the directed return spacing run: the state macro's write port of kvb_softmax
# behind @DELAY@ more registers, so that a row is written back @DELAY@ cycles after stage 14

/^  kvb_state_ram u_state (/i\
  logic        late_enable [1:@DELAY@];\
  logic [5:0]  late_address [1:@DELAY@];\
  logic [63:0] late_data [1:@DELAY@];\
\
  always_ff @(posedge clk) begin\
    late_enable[1] <= valid[LATENCY] && !reset;\
    late_address[1] <= address[LATENCY];\
    late_data[1] <= {update_data[95:64], next_max[LATENCY]};\
    for (int stage = 2; stage <= @DELAY@; stage++) begin\
      late_enable[stage] <= late_enable[stage-1] && !reset;\
      late_address[stage] <= late_address[stage-1];\
      late_data[stage] <= late_data[stage-1];\
    end\
  end\

s/\.write_enable  (valid\[LATENCY\])/.write_enable  (late_enable[@DELAY@])/
s/\.write_address (address\[LATENCY\])/.write_address (late_address[@DELAY@])/
s/\.write_data    ({update_data\[95:64\], next_max\[LATENCY\]})/.write_data    (late_data[@DELAY@])/
