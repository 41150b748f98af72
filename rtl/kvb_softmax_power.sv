// p(d) = 2^d for d = -|m - t|, by table and linear interpolation; three stages
module kvb_softmax_power (
  input  logic              clk,
  input  logic [27:0]       normalized,
  input  logic signed [9:0] point_shift,
  input  logic              zero,
  output logic [30:0]       power
);

  // We need x = floor(d * 65536) = -ceil(D * 65536), where D is |m - t| rounded to
  // 24 bits. Rounding happens below 2^-16 whenever D <= 126, so
  // ceil(D * 65536) = Y + round_in, Y being the window truncated to 16 fraction bits
  // and round_in set if a window bit below 2^-16 is set or the rounding goes up.
  // We look the table up with ~Y = -Y - 1 and put the missing +1 (when round_in is
  // clear) into the interpolation as r + 1, which may reach 1024 and so T[k + 1].

  // 2^(n/64) * 2^23, rounded
  localparam logic [24:0] TABLE [65] = '{
    25'd8388608,  25'd8479954,  25'd8572295,  25'd8665641,
    25'd8760003,  25'd8855394,  25'd8951823,  25'd9049301,
    25'd9147842,  25'd9247455,  25'd9348154,  25'd9449948,
    25'd9552851,  25'd9656875,  25'd9762032,  25'd9868333,
    25'd9975792,  25'd10084422, 25'd10194234, 25'd10305242,
    25'd10417458, 25'd10530897, 25'd10645571, 25'd10761494,
    25'd10878679, 25'd10997140, 25'd11116891, 25'd11237946,
    25'd11360319, 25'd11484025, 25'd11609078, 25'd11735492,
    25'd11863283, 25'd11992466, 25'd12123055, 25'd12255067,
    25'd12388516, 25'd12523418, 25'd12659789, 25'd12797645,
    25'd12937002, 25'd13077877, 25'd13220286, 25'd13364245,
    25'd13509772, 25'd13656884, 25'd13805598, 25'd13955931,
    25'd14107901, 25'd14261526, 25'd14416824, 25'd14573813,
    25'd14732511, 25'd14892937, 25'd15055111, 25'd15219050,
    25'd15384775, 25'd15552304, 25'd15721658, 25'd15892855,
    25'd16065917, 25'd16240863, 25'd16417715, 25'd16596492,
    25'd16777216
  };

  function automatic logic [23:0] table_base(input logic [5:0] index);
    table_base = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        table_base = TABLE[entry][23:0];
      end
    end
  endfunction

  function automatic logic [17:0] table_step(input logic [5:0] index);
    table_step = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        table_step = 18'(TABLE[entry + 1] - TABLE[entry]);
      end
    end
  endfunction

  // Fixed point and table
  logic [23:0] window;
  logic        guard;
  logic        sticky;
  logic        flush;
  logic        overflow;
  logic [4:0]  shift_amount;
  logic [47:0] shifted;
  logic        round_in;
  logic [23:0] fixed_point;

  assign window = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign flush = zero || (point_shift > 10'sd133);
  assign overflow = !zero && (point_shift < 10'sd1);
  assign shift_amount = (point_shift > 10'sd24) ? 5'd24 : point_shift[4:0];
  assign shifted = {window, 24'd0} >> shift_amount;
  assign round_in = !flush && ((shifted[23:0] != 24'd0) || (guard && sticky));
  assign fixed_point = ~(flush ? 24'd0 : shifted[47:24]);

  logic [23:0] base;
  logic [17:0] step;
  logic [9:0]  fraction_low;
  logic [7:0]  integer_part;
  logic        fraction_full;
  logic        add_one;
  logic        power_zero;

  always_ff @(posedge clk) begin
    base <= table_base(fixed_point[15:10]);
    step <= table_step(fixed_point[15:10]);
    fraction_low <= fixed_point[9:0];
    integer_part <= fixed_point[23:16];
    fraction_full <= fixed_point[15:0] == 16'hffff;
    add_one <= !round_in;
    power_zero <= overflow;
  end

  // Interpolation product in carry-save form
  localparam int WIDTH = 35;

  logic [WIDTH-1:0] terms [12];
  logic [WIDTH-1:0] partial [2];
  logic [8:0]       exponent;

  for (genvar index = 0; index < 10; index++) begin : gen_term
    assign terms[index] = fraction_low[index] ? (WIDTH'(step) << index) : '0;
  end
  assign terms[10] = add_one ? WIDTH'(step) : '0;
  assign terms[11] = WIDTH'(base) << 10;

  kvb_softmax_tree #(
    .ROWS    (12),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_tree (
    .rows    (terms),
    .reduced (partial)
  );

  assign exponent = {integer_part[7], integer_part} + 9'd127 + {8'd0, add_one && fraction_full};

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [7:0]       biased_exponent;
  logic             result_zero;

  always_ff @(posedge clk) begin
    partial_sum <= partial[0];
    partial_carry <= partial[1];
    biased_exponent <= exponent[7:0];
    result_zero <= power_zero || exponent[8] || (exponent == 9'd0);
  end

  // Significand and result
  logic [WIDTH-1:0] significand;

  assign significand = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (result_zero) begin
      power <= '0;
    end else begin
      power <= {biased_exponent, significand[32:10]};
    end
  end

endmodule
