// Score return and rescale sender.
// Returns are matched against the next row of the oldest started K pass that still
// waits for rows, and are handed to the softmax unit with that tag whatever tag they
// carried. Updated rows leave on the rescale port in the same order, one a cycle,
// as rescale credits allow. A row that arrives while nothing waits before it goes
// straight from the update to the port register.
module kvb_return
  import kvb_pkg::*;
#(
  parameter int CONTEXTS = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         credit_load,

  // Score return port
  input  logic                         score_valid,
  input  logic                         score_ready,
  input  logic [95:0]                  score_data,

  // First beat of a K pass on the port
  input  logic                         k_first_beat,

  // Contexts
  input  logic [CONTEXTS-1:0][1:0]     context_tile,
  input  logic [CONTEXTS-1:0]          context_first_page,
  input  logic [CONTEXTS-1:0]          context_row_ready,
  input  logic [CONTEXTS-1:0][95:0]    context_read_data,

  // Softmax unit
  input  logic                         update_valid,
  input  logic [CONTEXT_BITS-1:0]      update_context,
  input  logic [3:0]                   update_row,
  input  logic [95:0]                  update_data,
  output logic                         return_valid,
  output logic [CONTEXT_BITS-1:0]      return_context,
  output logic [1:0]                   return_tile,
  output logic [3:0]                   return_row,
  output logic                         return_first_page,
  output logic [31:0]                  return_max,
  output logic [31:0]                  return_sum,
  output logic                         set_return_tag,

  // Sender
  output logic [3:0]                   read_row,
  output logic [CONTEXT_BITS-1:0]      send_context,
  output logic                         row_sent,
  output logic                         rows_finished,

  // Rescale port
  input  logic [7:0]                   rescale_credit_count,
  input  logic                         rescale_credit,
  output logic                         rescale_drained,
  output logic                         rescale_valid,
  output logic [CONTEXT_BITS-1:0]      rescale_context,
  output logic [1:0]                   rescale_tile,
  output logic [3:0]                   rescale_row,
  output logic [95:0]                  rescale_data
);

  localparam logic [CONTEXT_BITS-1:0] LAST_CONTEXT = CONTEXT_BITS'(CONTEXTS - 1);
  localparam int POINTER_VALUES = 1 << CONTEXT_BITS;

  logic                    score_valid_q;
  logic [31:0]             score_max_q;
  logic [30:0]             score_sum_q;
  logic [3:0]              score_row_q;
  logic [1:0]              score_tile_q;
  logic [CONTEXT_BITS-1:0] score_context_q;

  logic [CONTEXT_BITS-1:0] expected_context;
  logic [3:0]              expected_row;
  logic [1:0]              expected_tile;
  logic [3:0]              passes_waiting;
  logic                    expected;
  logic                    tag_match;
  logic                    accept;

  logic [3:0]              send_row;
  logic                    row_waiting;
  logic                    row_arriving;
  logic                    rescale_available;

  // Context state padded to every pointer value, so that no read passes the end
  logic [POINTER_VALUES-1:0][1:0]  tile_padded;
  logic [POINTER_VALUES-1:0]       first_page_padded;
  logic [POINTER_VALUES-1:0]       row_ready_padded;
  logic [POINTER_VALUES-1:0][95:0] read_data_padded;

  function automatic logic [CONTEXT_BITS-1:0] next_context(input logic [CONTEXT_BITS-1:0] current);
    return current == LAST_CONTEXT ? '0 : current + 1'b1;
  endfunction

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid_q <= 1'b0;
    end else begin
      score_valid_q <= score_valid && score_ready;
    end
  end

  // The sign bit of the sum is dropped, because the sum is never negative.
  always_ff @(posedge clk) begin
    score_max_q <= score_data[SCORE_MAX_LSB +: 32];
    score_sum_q <= score_data[SCORE_SUM_LSB +: 31];
    score_row_q <= score_data[SCORE_ROW_LSB +: 4];
    score_tile_q <= score_data[SCORE_TILE_LSB +: 2];
    score_context_q <= score_data[SCORE_CONTEXT_LSB +: CONTEXT_BITS];
  end

  assign tile_padded = (2 * POINTER_VALUES)'(context_tile);
  assign first_page_padded = POINTER_VALUES'(context_first_page);
  assign row_ready_padded = POINTER_VALUES'(context_row_ready);
  assign read_data_padded = (96 * POINTER_VALUES)'(context_read_data);

  // Expected tag
  assign expected = passes_waiting != 4'd0;
  assign expected_tile = tile_padded[expected_context];
  assign tag_match = score_context_q == expected_context && score_tile_q == expected_tile && score_row_q == expected_row;
  assign accept = score_valid_q && expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_context <= '0;
      expected_row <= '0;
      passes_waiting <= '0;
      set_return_tag <= 1'b0;
    end else begin
      if (accept) begin
        expected_row <= expected_row + 4'd1;
        if (expected_row == 4'd15) begin
          expected_context <= next_context(expected_context);
        end
      end
      if (k_first_beat && !(accept && expected_row == 4'd15)) begin
        passes_waiting <= passes_waiting + 4'd1;
      end else if (!k_first_beat && accept && expected_row == 4'd15) begin
        passes_waiting <= passes_waiting - 4'd1;
      end
      set_return_tag <= score_valid_q && !(expected && tag_match);
    end
  end

  // Return to the softmax unit, which registers it
  assign return_valid = accept;
  assign return_context = expected_context;
  assign return_tile = expected_tile;
  assign return_row = expected_row;
  assign return_first_page = first_page_padded[expected_context];
  assign return_max = score_max_q;
  assign return_sum = {1'b0, score_sum_q};

  // Rescale sender
  kvb_credit u_rescale_credit (
    .clk           (clk),
    .reset         (reset),
    .load          (credit_load),
    .initial_count (rescale_credit_count),
    .credit        (rescale_credit),
    .take          (row_sent),
    .available     (rescale_available),
    .drained       (rescale_drained)
  );

  assign row_waiting = row_ready_padded[send_context];
  assign row_arriving = update_valid && update_context == send_context;
  assign row_sent = (row_waiting || row_arriving) && rescale_available;
  assign rows_finished = row_sent && send_row == 4'd15;
  assign read_row = send_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_context <= '0;
      send_row <= '0;
      rescale_valid <= 1'b0;
    end else begin
      if (row_sent) begin
        send_row <= send_row + 4'd1;
      end
      if (rows_finished) begin
        send_context <= next_context(send_context);
      end
      rescale_valid <= row_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (row_sent) begin
      rescale_context <= send_context;
      rescale_tile <= tile_padded[send_context];
      rescale_row <= send_row;
      rescale_data <= row_waiting ? read_data_padded[send_context] : update_data;
    end
  end

  // Checks
  arriving_row_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    row_arriving && !row_waiting |-> update_row == send_row);

endmodule
