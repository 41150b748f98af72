// Online-softmax update of the 64-row state (running max m and sum l of each tile row)
//
// A return reads its row from the state macro, finds d = -|m - t| and p = 2^d, and
// writes back m' and l' = l * a + s * b, where the factor of the smaller maximum is
// p and the other is 1. The pipeline takes a return every cycle and never stalls.
// Returns for one row are at least 16 apart, which is more than the 14 cycles from
// the read to the write-back, so a read never sees a stale row.
module kvb_softmax
  import kvb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    return_valid,
  input  logic [CONTEXT_BITS-1:0] return_context,
  input  logic [1:0]              return_tile,
  input  logic [3:0]              return_row,
  input  logic                    return_first_page,
  input  logic [31:0]             return_max,
  input  logic [31:0]             return_sum,
  output logic                    update_valid,
  output logic [CONTEXT_BITS-1:0] update_context,
  output logic [1:0]              update_tile,
  output logic [3:0]              update_row,
  output logic [95:0]             update_data,
  output logic                    set_score_value
);

  localparam int LATENCY = 14;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hff80_0000;
  localparam logic [31:0] ONE = 32'h3f80_0000;

  // Stage numbers count the registers from the input register (stage 1) to the
  // output register (stage LATENCY).
  logic                    gated_clk;
  logic [LATENCY:1]        valid;
  logic [CONTEXT_BITS-1:0] context_q [1:LATENCY];
  logic [5:0]              address [1:LATENCY];
  logic [31:0]             next_max [4:LATENCY];

  kvb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (return_valid || (valid != '0) || reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], return_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    context_q[1] <= return_context;
    address[1] <= {return_tile, return_row};
    for (int stage = 2; stage <= LATENCY; stage++) begin
      context_q[stage] <= context_q[stage-1];
      address[stage] <= address[stage-1];
    end
  end

  // Input register
  logic        first_page_1;
  logic [31:0] max_1;
  logic [31:0] sum_1;

  always_ff @(posedge gated_clk) begin
    first_page_1 <= return_first_page;
    max_1 <= return_max;
    sum_1 <= return_sum;
  end

  // A t that is NaN or plus infinity, or an s that is NaN, is outside the
  // contract. Such a return is taken as fully masked, so that it restarts the row
  // empty on a first page and keeps the row otherwise, and it sets the sticky
  // SCORE_VALUE bit.
  logic invalid_1;

  assign invalid_1 = ((max_1[30:23] == 8'hff) && ((max_1[22:0] != '0) || !max_1[31]))
                  || ((sum_1[30:23] == 8'hff) && (sum_1[22:0] != '0));
  assign set_score_value = valid[1] && invalid_1;

  // State read; subnormal inputs are read as zero
  logic [63:0] state;
  logic        first_page_2;
  logic        max_masked_2;
  logic [31:0] max_2;
  logic [30:0] sum_2;

  kvb_state_ram u_state (
    .clk           (clk),
    .read_enable   (valid[1]),
    .read_address  (address[1]),
    .read_data     (state),
    .write_enable  (valid[LATENCY]),
    .write_address (address[LATENCY]),
    .write_data    ({update_data[95:64], next_max[LATENCY]})
  );

  always_ff @(posedge gated_clk) begin
    first_page_2 <= first_page_1;
    max_masked_2 <= (max_1 == NEGATIVE_INFINITY) || invalid_1;
    if (invalid_1) begin
      max_2 <= NEGATIVE_INFINITY;
    end else begin
      max_2 <= (max_1[30:23] == 8'd0) ? {max_1[31], 31'd0} : max_1;
    end
    sum_2 <= (sum_1[30:23] == 8'd0) ? 31'd0 : sum_1[30:0];
  end

  // Difference and rule
  logic [31:0] running_max;
  logic [30:0] running_sum;
  logic        max_ge;
  logic [27:0] difference;
  logic [9:0]  point_shift;
  logic        difference_zero;

  assign running_max = (state[30:23] == 8'd0) ? {state[31], 31'd0} : state[31:0];
  assign running_sum = (state[62:55] == 8'd0) ? 31'd0 : state[62:32];

  kvb_softmax_difference u_difference (
    .clk         (gated_clk),
    .minuend     (running_max),
    .subtrahend  (max_2),
    .minuend_ge  (max_ge),
    .normalized  (difference),
    .point_shift (point_shift),
    .zero        (difference_zero)
  );

  logic        restart_3;
  logic        keep_3;
  logic        empty_3;
  logic [31:0] old_max_3;
  logic [30:0] old_sum_3;
  logic [31:0] max_3;
  logic [30:0] sum_3;

  always_ff @(posedge gated_clk) begin
    restart_3 <= first_page_2 || (!max_masked_2 && (state[31:0] == NEGATIVE_INFINITY));
    keep_3 <= !first_page_2 && max_masked_2;
    empty_3 <= first_page_2 && max_masked_2;
    old_max_3 <= running_max;
    old_sum_3 <= running_sum;
    max_3 <= max_2;
    sum_3 <= (first_page_2 && max_masked_2) ? 31'd0 : sum_2;
  end

  // A first page, or a row still at minus infinity, restarts from the return, and a
  // fully masked return keeps the row. Otherwise the larger maximum wins and p scales
  // the sum of the other: the new one when m >= t (scale_new), the old one when m < t
  // (scale_old). Restarting and keeping put a zero into the multiplier, so that l' is
  // s or l exactly. A fully masked row on a first page restarts empty: its sum was
  // zeroed above, so l' is +0, and empty forces b to 0 at the output.
  logic        keep_max;
  logic        scale_new;
  logic        scale_old;

  assign keep_max = keep_3 || (!restart_3 && max_ge);
  assign scale_new = !restart_3 && !keep_3 && max_ge;
  assign scale_old = !restart_3 && !keep_3 && !max_ge;

  logic [30:0] multiplicand [4:9];
  logic [30:0] addend [4:12];
  logic        keep [4:13];
  logic        empty [4:13];
  logic        scale_new_q [4:13];
  logic        scale_old_q [4:13];

  always_ff @(posedge gated_clk) begin
    next_max[4] <= keep_max ? old_max_3 : max_3;
    if (scale_new) begin
      multiplicand[4] <= sum_3;
    end else if (scale_old) begin
      multiplicand[4] <= old_sum_3;
    end else begin
      multiplicand[4] <= '0;
    end
    addend[4] <= keep_max ? old_sum_3 : sum_3;
    keep[4] <= keep_3;
    empty[4] <= empty_3;
    scale_new_q[4] <= scale_new;
    scale_old_q[4] <= scale_old;
    for (int stage = 5; stage <= LATENCY; stage++) begin
      next_max[stage] <= next_max[stage-1];
    end
    for (int stage = 5; stage <= 9; stage++) begin
      multiplicand[stage] <= multiplicand[stage-1];
    end
    for (int stage = 5; stage <= 12; stage++) begin
      addend[stage] <= addend[stage-1];
    end
    for (int stage = 5; stage <= 13; stage++) begin
      keep[stage] <= keep[stage-1];
      empty[stage] <= empty[stage-1];
      scale_new_q[stage] <= scale_new_q[stage-1];
      scale_old_q[stage] <= scale_old_q[stage-1];
    end
  end

  // Power of two, ready in stage 9
  logic [30:0] power;
  logic [30:0] power_q [10:13];

  kvb_softmax_power u_power (
    .clk         (gated_clk),
    .normalized  (difference),
    .point_shift (point_shift),
    .zero        (difference_zero),
    .power       (power)
  );

  always_ff @(posedge gated_clk) begin
    power_q[10] <= power;
    for (int stage = 11; stage <= 13; stage++) begin
      power_q[stage] <= power_q[stage-1];
    end
  end

  // New sum, ready in stage 12 (product) and stage 14 (sum)
  logic [30:0] product;
  logic [30:0] next_sum;

  kvb_softmax_multiply u_multiply (
    .clk          (gated_clk),
    .multiplicand (multiplicand[9]),
    .power        (power),
    .product      (product)
  );

  kvb_softmax_add u_add (
    .clk    (gated_clk),
    .augend (product),
    .addend (addend[12]),
    .sum    (next_sum)
  );

  // Output register
  logic [31:0] scale_a;
  logic [31:0] scale_b;

  always_ff @(posedge gated_clk) begin
    if (scale_old_q[13]) begin
      scale_a <= {1'b0, power_q[13]};
    end else if (scale_new_q[13] || keep[13]) begin
      scale_a <= ONE;
    end else begin
      scale_a <= '0;
    end
    if (scale_new_q[13]) begin
      scale_b <= {1'b0, power_q[13]};
    end else if (keep[13] || empty[13]) begin
      scale_b <= '0;
    end else begin
      scale_b <= ONE;
    end
  end

  assign update_valid = valid[LATENCY];
  assign update_context = context_q[LATENCY];
  assign update_tile = address[LATENCY][5:4];
  assign update_row = address[LATENCY][3:0];
  assign update_data = {1'b0, next_sum, scale_b, scale_a};

  // Read against write-back: the row read from stage 1 must not be in any later stage
  for (genvar stage = 2; stage <= LATENCY; stage++) begin : gen_row_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(valid[1] && valid[stage] && (address[stage] == address[1])));
  end

endmodule
