// FP32 product of a non-negative number and p(d), rounded to nearest even; three stages
module kvb_softmax_multiply (
  input  logic        clk,
  input  logic [30:0] multiplicand,
  input  logic [30:0] power,
  output logic [30:0] product
);

  // A zero factor gives zero, also against +inf, so no NaN can come out. p(d) is at
  // most 1, so the product never overflows.

  // Partial products
  logic [23:0] multiplicand_significand;
  logic [23:0] power_significand;
  logic [47:0] terms [24];
  logic [47:0] partial [4];

  assign multiplicand_significand = {multiplicand[30:23] != 8'd0, multiplicand[22:0]};
  assign power_significand = {1'b1, power[22:0]};

  for (genvar index = 0; index < 24; index++) begin : gen_term
    assign terms[index] = power_significand[index] ? (48'(multiplicand_significand) << index) : '0;
  end

  kvb_softmax_tree #(
    .ROWS    (24),
    .WIDTH   (48),
    .OUTPUTS (4)
  ) u_tree (
    .rows    (terms),
    .reduced (partial)
  );

  logic [47:0] rows [4];
  logic [9:0]  exponent_sum;
  logic        zero_in;
  logic        infinite_in;

  always_ff @(posedge clk) begin
    rows <= partial;
    exponent_sum <= {2'b00, multiplicand[30:23]} + {2'b00, power[30:23]} - 10'd127;
    zero_in <= (multiplicand[30:23] == 8'd0) || (power[30:23] == 8'd0);
    infinite_in <= multiplicand[30:23] == 8'hff;
  end

  // Final sum
  logic [47:0] pair [2];
  logic [47:0] full_product;

  kvb_softmax_tree #(
    .ROWS    (4),
    .WIDTH   (48),
    .OUTPUTS (2)
  ) u_final (
    .rows    (rows),
    .reduced (pair)
  );

  assign full_product = pair[0] + pair[1];

  logic [25:0] upper;
  logic        lower_sticky;
  logic [9:0]  exponent_product;
  logic        zero_product;
  logic        infinite_product;

  always_ff @(posedge clk) begin
    upper <= full_product[47:22];
    lower_sticky <= full_product[21:0] != 22'd0;
    exponent_product <= exponent_sum;
    zero_product <= zero_in;
    infinite_product <= infinite_in;
  end

  // Normalize and round
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    if (upper[25]) begin
      significand = upper[25:2];
      guard = upper[1];
      sticky = upper[0] || lower_sticky;
    end else begin
      significand = upper[24:1];
      guard = upper[0];
      sticky = lower_sticky;
    end
  end

  assign rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};
  assign exponent = exponent_product + {9'd0, upper[25]} + {9'd0, rounded[24]};

  always_ff @(posedge clk) begin
    if (zero_product) begin
      product <= '0;
    end else if (infinite_product) begin
      product <= {8'hff, 23'd0};
    end else if (exponent[9] || (exponent == 10'd0)) begin
      product <= '0;
    end else begin
      product <= {exponent[7:0], rounded[22:0]};
    end
  end

endmodule
