// FP32 sum of two non-negative numbers, rounded to nearest even; two stages
module kvb_softmax_add (
  input  logic        clk,
  input  logic [30:0] augend,
  input  logic [30:0] addend,
  output logic [30:0] sum
);

  // Align
  logic [7:0]  augend_exponent;
  logic [7:0]  addend_exponent;
  logic        augend_larger;
  logic [7:0]  distance;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [26:0] small_aligned;

  assign augend_exponent = augend[30:23];
  assign addend_exponent = addend[30:23];
  assign augend_larger = augend_exponent >= addend_exponent;
  assign distance = augend_larger ? augend_exponent - addend_exponent : addend_exponent - augend_exponent;
  assign larger = augend_larger ? augend : addend;
  assign smaller = augend_larger ? addend : augend;

  kvb_softmax_align u_align (
    .operand  (smaller),
    .distance (distance),
    .aligned  (small_aligned)
  );

  logic [23:0] large_significand;
  logic [23:0] small_integer;
  logic [2:0]  small_fraction;
  logic [7:0]  large_exponent;
  logic        infinite;

  always_ff @(posedge clk) begin
    large_significand <= {larger[30:23] != 8'd0, larger[22:0]};
    small_integer <= small_aligned[26:3];
    small_fraction <= small_aligned[2:0];
    large_exponent <= larger[30:23];
    infinite <= (augend_exponent == 8'hff) || (addend_exponent == 8'hff);
  end

  // Add and round
  // The fraction comes from the smaller operand alone, so it never carries into the
  // integer sum. We form the sum, the sum + 1 and the sum + 2 side by side and pick
  // one, to keep the rounding increment off the carry path.
  logic [25:0] sum_plain;
  logic [25:0] sum_plus_one;
  logic [25:0] sum_plus_two;
  logic        carry_out;
  logic        round_low;
  logic        round_high;
  logic [25:0] rounded;
  logic [8:0]  exponent;

  assign sum_plain = {2'b00, large_significand} + {2'b00, small_integer};
  assign sum_plus_one = {2'b00, large_significand} + {2'b00, small_integer} + 26'd1;
  assign sum_plus_two = {2'b00, large_significand} + {2'b00, small_integer} + 26'd2;
  assign carry_out = sum_plain[24];
  assign round_low = small_fraction[2] && (small_fraction[1] || small_fraction[0] || sum_plain[0]);
  assign round_high = sum_plain[0] && (small_fraction != 3'd0 || sum_plain[1]);

  always_comb begin
    if (carry_out) begin
      rounded = round_high ? (sum_plus_two >> 1) : (sum_plain >> 1);
    end else begin
      rounded = round_low ? sum_plus_one : sum_plain;
    end
  end

  assign exponent = {1'b0, large_exponent} + {8'd0, carry_out} + {8'd0, rounded[24]};

  always_ff @(posedge clk) begin
    if (infinite || (exponent >= 9'd255)) begin
      sum <= {8'hff, 23'd0};
    end else begin
      sum <= {exponent[7:0], rounded[22:0]};
    end
  end

endmodule
