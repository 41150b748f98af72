// Bank ports and the K and V read pipelines.
// A grant loads the bank address registers, the bank reads in the next cycle, and the
// pair select, a transport register and the output register at the east edge follow,
// so a beat granted in cycle c is valid in cycle c+5. Nothing in the pipeline stalls.
// Bank 4 * half + 2 * pair + side holds a beat side (low bits 255:0, high 511:256),
// so banks 0 to 3 hold K and 4 to 7 hold V.
module kvb_xbar
  import kvb_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  // K read grant
  input  logic                         k_grant,
  input  logic                         k_pair,
  input  logic [5:0]                   k_row,
  input  logic [CONTEXT_BITS-1:0]      k_context,
  input  logic [1:0]                   k_tile,
  input  logic                         k_first,
  input  logic                         k_last,
  input  logic                         k_error,

  // V read grant
  input  logic                         v_grant,
  input  logic                         v_pair,
  input  logic [5:0]                   v_row,
  input  logic [CONTEXT_BITS-1:0]      v_context,
  input  logic [1:0]                   v_tile,
  input  logic                         v_first,
  input  logic                         v_last,
  input  logic                         v_error,
  input  logic                         v_last_page,

  // Fill write
  input  logic                         write_request,
  input  logic                         write_grant,
  input  logic                         write_half,
  input  logic [1:0]                   write_slot,
  input  logic [4:0]                   write_beat,
  input  logic [511:0]                 write_data,

  // Banks
  output logic [7:0]                   bank_enable,
  output logic [7:0]                   bank_write,
  output logic [7:0][5:0]              bank_address,
  output logic [7:0][255:0]            bank_write_data,
  input  logic [7:0][255:0]            bank_read_data,

  // K stream
  output logic                         k_valid_q,
  output logic [511:0]                 k_data_q,
  output logic [CONTEXT_BITS-1:0]      k_context_q,
  output logic [1:0]                   k_tile_q,
  output logic                         k_first_q,
  output logic                         k_last_q,
  output logic                         k_error_q,

  // V stream
  output logic                         v_valid_q,
  output logic [511:0]                 v_data_q,
  output logic [CONTEXT_BITS-1:0]      v_context_q,
  output logic [1:0]                   v_tile_q,
  output logic                         v_first_q,
  output logic                         v_last_q,
  output logic                         v_error_q,
  output logic                         v_last_page_q
);

  // Tag carried beside the data: context, tile, first, last, error, last page
  localparam int TAG_BITS = 6 + CONTEXT_BITS;
  localparam int STAGES = 5;

  logic [5:0]                          write_row;
  logic [7:0]                          read_hit;
  logic [7:0]                          write_hit;
  logic [7:0]                          write_load;
  logic [7:0]                          write_clock;

  logic [1:0]                          grant;
  logic [1:0]                          pair;
  logic [1:0][TAG_BITS-1:0]            tag;
  logic [1:0][STAGES:1]                valid_stage;
  logic [1:0][2:1]                     pair_stage;
  logic [1:0][STAGES:1][TAG_BITS-1:0]  tag_stage;
  logic [1:0][511:0]                   data_q;

  assign write_row = {write_slot, write_beat[4:1]};

  // Requests that reach each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank < 4) begin
        read_hit[bank] = k_grant && k_pair == bank[1];
      end else begin
        read_hit[bank] = v_grant && v_pair == bank[1];
      end
      write_load[bank] = write_request && write_half == bank[2] && write_beat[0] == bank[1];
      write_hit[bank] = write_grant && write_load[bank];
    end
  end

  // Bank control registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= read_hit[bank] || write_hit[bank];
        bank_write[bank] <= write_hit[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (read_hit[bank]) begin
        bank_address[bank] <= bank < 4 ? k_row : v_row;
      end else begin
        bank_address[bank] <= write_row;
      end
    end
  end

  // Write data registers; the fill request holds its beat until granted, so loading
  // on the request alone gives the granted data.
  for (genvar bank = 0; bank < 8; bank++) begin : g_write
    kvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (write_clock[bank])
    );

    logic [255:0] data;

    always_ff @(posedge write_clock[bank]) begin
      data <= write_data[256 * (bank % 2) +: 256];
    end

    assign bank_write_data[bank] = data;
  end

  // Read pipelines, K then V
  assign grant = {v_grant, k_grant};
  assign pair = {v_pair, k_pair};
  assign tag[0] = {k_context, k_tile, k_first, k_last, k_error, 1'b0};
  assign tag[1] = {v_context, v_tile, v_first, v_last, v_error, v_last_page};

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [1:0]   capture_clock;
    logic [511:0] capture;
    logic [511:0] transport;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_stage[stream] <= '0;
      end else begin
        valid_stage[stream] <= {valid_stage[stream][STAGES-1:1], grant[stream]};
      end
    end

    always_ff @(posedge clk) begin
      pair_stage[stream] <= {pair_stage[stream][1], pair[stream]};
      tag_stage[stream] <= {tag_stage[stream][STAGES-1:1], tag[stream]};
    end

    // Capture with pair select, low and high halves gated apart
    for (genvar half = 0; half < 2; half++) begin : g_half
      kvb_clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_stage[stream][2]),
        .test_enable (test_enable),
        .gated_clk   (capture_clock[half])
      );

      logic [255:0] captured;

      always_ff @(posedge capture_clock[half]) begin
        if (pair_stage[stream][2]) begin
          captured <= bank_read_data[4 * stream + 2 + half];
        end else begin
          captured <= bank_read_data[4 * stream + half];
        end
      end

      assign capture[256 * half +: 256] = captured;
    end

    // Transport and output
    always_ff @(posedge clk) begin
      transport <= capture;
      data_q[stream] <= transport;
    end
  end

  assign k_valid_q = valid_stage[0][STAGES];
  assign k_data_q = data_q[0];
  assign {k_context_q, k_tile_q, k_first_q, k_last_q, k_error_q} = tag_stage[0][STAGES][TAG_BITS-1:1];
  assign v_valid_q = valid_stage[1][STAGES];
  assign v_data_q = data_q[1];
  assign {v_context_q, v_tile_q, v_first_q, v_last_q, v_error_q, v_last_page_q} = tag_stage[1][STAGES];

  // Checks; a reset between grant and port clears the beat
  k_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(k_grant, 5) && !$past(reset, 4) && !$past(reset, 3) && !$past(reset, 2) && !$past(reset, 1) |-> k_valid_q);
  k_no_early_beat: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    k_valid_q |-> $past(k_grant, 5));
  v_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(v_grant, 5) && !$past(reset, 4) && !$past(reset, 3) && !$past(reset, 2) && !$past(reset, 1) |-> v_valid_q);
  v_no_early_beat: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    v_valid_q |-> $past(v_grant, 5));
  one_access_per_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (read_hit & write_hit) == 8'd0);

endmodule
