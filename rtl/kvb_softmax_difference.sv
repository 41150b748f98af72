// Magnitude of an FP32 difference, normalized but not rounded; four stages
module kvb_softmax_difference (
  input  logic              clk,
  input  logic [31:0]       minuend,
  input  logic [31:0]       subtrahend,
  output logic              minuend_ge,
  output logic [27:0]       normalized,
  output logic signed [9:0] point_shift,
  output logic              zero
);

  // Operands arrive with subnormals already zero. minuend_ge (m >= t) is ready one
  // cycle after them, the rest four cycles after. normalized holds the 24-bit window
  // in 27:4, the guard bit in 3 and sticky bits below. Shifting the window right by
  // point_shift leaves 16 fraction bits, so point_shift = 7 - exponent of bit 27.

  // Compare and exponent differences
  logic [30:0] minuend_magnitude;
  logic [30:0] subtrahend_magnitude;
  logic        magnitude_ge;
  logic        magnitude_equal;
  logic        both_zero;
  logic        order;

  assign minuend_magnitude = minuend[30:0];
  assign subtrahend_magnitude = subtrahend[30:0];
  assign magnitude_ge = minuend_magnitude >= subtrahend_magnitude;
  assign magnitude_equal = minuend_magnitude == subtrahend_magnitude;
  assign both_zero = (minuend[30:23] == 8'd0) && (subtrahend[30:23] == 8'd0);

  always_comb begin
    case ({minuend[31], subtrahend[31]})
      2'b00: order = magnitude_ge;
      2'b01: order = 1'b1;
      2'b10: order = both_zero;
      default: order = !magnitude_ge || magnitude_equal;
    endcase
  end

  logic [30:0] first_magnitude;
  logic [30:0] second_magnitude;
  logic        first_larger;
  logic        subtract;
  logic [7:0]  first_minus_second;
  logic [7:0]  second_minus_first;

  always_ff @(posedge clk) begin
    first_magnitude <= minuend_magnitude;
    second_magnitude <= subtrahend_magnitude;
    first_larger <= magnitude_ge;
    subtract <= minuend[31] == subtrahend[31];
    first_minus_second <= minuend[30:23] - subtrahend[30:23];
    second_minus_first <= subtrahend[30:23] - minuend[30:23];
    minuend_ge <= order;
  end

  // Swap and align
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  distance;
  logic [26:0] shifted;

  assign larger = first_larger ? first_magnitude : second_magnitude;
  assign smaller = first_larger ? second_magnitude : first_magnitude;
  assign distance = first_larger ? first_minus_second : second_minus_first;

  kvb_softmax_align u_align (
    .operand  (smaller),
    .distance (distance),
    .aligned  (shifted)
  );

  logic [26:0] large_extended;
  logic [26:0] small_aligned;
  logic        subtract_aligned;
  logic [7:0]  large_exponent;

  always_ff @(posedge clk) begin
    large_extended <= {larger[30:23] != 8'd0, larger[22:0], 3'd0};
    small_aligned <= shifted;
    subtract_aligned <= subtract;
    large_exponent <= larger[30:23];
  end

  // Add or subtract
  logic [27:0] sum;
  logic [9:0]  shift_base;

  always_ff @(posedge clk) begin
    if (subtract_aligned) begin
      sum <= {1'b0, large_extended} - {1'b0, small_aligned};
    end else begin
      sum <= {1'b0, large_extended} + {1'b0, small_aligned};
    end
    shift_base <= 10'd133 - {2'b00, large_exponent};
  end

  // Normalize
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd28;
    for (int index = 0; index < 28; index++) begin
      if (sum[index]) begin
        leading_zeros = 5'(27 - index);
      end
    end
  end

  always_ff @(posedge clk) begin
    normalized <= sum << leading_zeros;
    point_shift <= shift_base + {5'd0, leading_zeros};
    zero <= sum == 28'd0;
  end

endmodule
