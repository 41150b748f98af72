// Significand of an FP32 magnitude shifted right by an exponent distance, with guard, round and sticky bits
module kvb_softmax_align (
  input  logic [30:0] operand,
  input  logic [7:0]  distance,
  output logic [26:0] aligned
);

  logic [4:0]  shift;
  logic [53:0] shifted;

  assign shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted = {operand[30:23] != 8'd0, operand[22:0], 30'd0} >> shift;
  assign aligned = {shifted[53:28], shifted[27:0] != 28'd0};

endmodule
