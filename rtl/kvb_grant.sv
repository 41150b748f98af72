// Bank grant and pass sequencing for the K stream, the V stream and the fill write.
// The K stream runs passes in order of slot and tile, taking a free context for each,
// and the V stream runs them in the same order once a context is eligible. A context
// is freed when the 32nd V credit of its pass is back, counted in beat order. A read is
// granted when its beat has landed and its stream holds a credit, and reads always win
// over the write, which then goes in the next cycle. Both conditions are registered
// flags worked out a cycle ahead, so the grant itself is a single gate.
module kvb_grant
  import kvb_pkg::*;
#(
  parameter int CONTEXTS = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         credit_load,

  // Credits
  input  logic [7:0]                   k_credit_count,
  input  logic [7:0]                   v_credit_count,
  input  logic                         k_credit,
  input  logic                         v_credit,
  output logic                         credits_drained,

  // Ring
  input  logic [SLOTS-1:0]             slot_startable,
  input  logic [SLOTS-1:0][1:0]        slot_tiles,
  input  logic [SLOTS-1:0]             slot_first_page,
  input  logic [SLOTS-1:0]             slot_last_page,
  input  logic [SLOTS-1:0][5:0]        k_landed,
  input  logic [SLOTS-1:0][5:0]        v_landed,
  input  logic [SLOTS-1:0]             k_landing,
  input  logic [SLOTS-1:0]             v_landing,
  input  logic [SLOTS-1:0]             k_error_mark,
  input  logic [SLOTS-1:0]             v_error_mark,

  // Fill write
  input  logic                         write_request,
  input  logic                         write_half,
  input  logic                         write_pair,
  output logic                         write_grant,

  // Contexts
  input  logic [CONTEXTS-1:0]          context_eligible,
  input  logic [CONTEXTS-1:0][1:0]     context_slot,
  input  logic [CONTEXTS-1:0][1:0]     context_tile,
  input  logic [CONTEXTS-1:0]          context_last_page,
  output logic                         context_release,
  output logic [CONTEXT_BITS-1:0]      release_context,

  // K pass events
  output logic                         k_start,
  output logic [CONTEXT_BITS-1:0]      k_start_context,
  output logic [1:0]                   k_start_slot,
  output logic [1:0]                   k_start_tile,
  output logic                         k_start_first_page,
  output logic                         k_start_last_page,
  output logic                         k_pass_done,
  output logic [1:0]                   k_slot,

  // V pass events
  output logic                         v_start,
  output logic [CONTEXT_BITS-1:0]      v_start_context,
  output logic                         v_pass_done,
  output logic [1:0]                   v_slot,

  // K read
  output logic                         k_grant,
  output logic                         k_pair,
  output logic [5:0]                   k_row,
  output logic [CONTEXT_BITS-1:0]      k_context,
  output logic [1:0]                   k_tile,
  output logic                         k_first,
  output logic                         k_last,
  output logic                         k_error,

  // V read
  output logic                         v_grant,
  output logic                         v_pair,
  output logic [5:0]                   v_row,
  output logic [CONTEXT_BITS-1:0]      v_context,
  output logic [1:0]                   v_tile,
  output logic                         v_first,
  output logic                         v_last,
  output logic                         v_error,
  output logic                         v_last_page
);

  localparam logic [CONTEXT_BITS-1:0] LAST_CONTEXT = CONTEXT_BITS'(CONTEXTS - 1);
  localparam logic [3:0] ALL_CONTEXTS = 4'(CONTEXTS);
  localparam int POINTER_VALUES = 1 << CONTEXT_BITS;

  logic                    k_credit_available;
  logic                    v_credit_available;
  logic                    k_drained;
  logic                    v_drained;
  logic                    v_credit_back;
  logic [4:0]              v_credits_back;
  logic                    v_credit_last;

  logic                    k_active;
  logic [4:0]              k_beat;
  logic [CONTEXT_BITS-1:0] allocate_pointer;
  logic [3:0]              contexts_in_use;
  logic                    last_tile;
  logic [1:0]              follow_slot;
  logic [1:0]              follow_tile;
  logic                    pending_ready;
  logic                    context_available;
  logic                    k_landed_ok;

  logic                    v_active;
  logic [4:0]              v_beat;
  logic [CONTEXT_BITS-1:0] v_pointer_next;
  logic [CONTEXT_BITS-1:0] start_pointer;
  logic                    v_landed_ok;
  logic [1:0]              v_start_slot;
  logic                    write_blocked;

  // Context state padded to every pointer value, so that no read passes the end
  logic [POINTER_VALUES-1:0]      eligible_padded;
  logic [POINTER_VALUES-1:0][1:0] slot_padded;
  logic [POINTER_VALUES-1:0][1:0] tile_padded;
  logic [POINTER_VALUES-1:0]      last_page_padded;

  function automatic logic [CONTEXT_BITS-1:0] next_context(input logic [CONTEXT_BITS-1:0] current);
    return current == LAST_CONTEXT ? '0 : current + 1'b1;
  endfunction

  // Beat of a slot half landed by the next cycle, from its count and a landing
  // that raises the count at the next edge
  function automatic logic landed_by_next(input logic [5:0] count, input logic rising, input logic [5:0] beat);
    return count > beat || (rising && count == beat);
  endfunction

  kvb_credit u_k_credit (
    .clk           (clk),
    .reset         (reset),
    .load          (credit_load),
    .initial_count (k_credit_count),
    .credit        (k_credit),
    .take          (k_grant),
    .available     (k_credit_available),
    .drained       (k_drained)
  );

  kvb_credit u_v_credit (
    .clk           (clk),
    .reset         (reset),
    .load          (credit_load),
    .initial_count (v_credit_count),
    .credit        (v_credit),
    .take          (v_grant),
    .available     (v_credit_available),
    .drained       (v_drained)
  );

  assign credits_drained = k_drained && v_drained;

  // Context release. V credits come back in beat order, 32 to a pass, so every 32nd
  // one ends the oldest V pass that still has beats out. The count is never reloaded:
  // it stays on a pass boundary, because the credit counters load only when every
  // credit is back and a core reset clears both.
  always_ff @(posedge clk) begin
    if (reset) begin
      v_credit_back <= 1'b0;
      v_credits_back <= '0;
      v_credit_last <= 1'b0;
    end else begin
      v_credit_back <= v_credit;
      if (v_credit_back) begin
        v_credits_back <= v_credits_back + 5'd1;
        v_credit_last <= v_credits_back == 5'd30;
      end
    end
  end

  assign context_release = v_credit_back && v_credit_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_context <= '0;
    end else if (context_release) begin
      release_context <= next_context(release_context);
    end
  end

  // K read
  assign k_grant = k_active && k_landed_ok && k_credit_available;
  assign k_pass_done = k_grant && k_beat == 5'd31;

  assign k_pair = k_beat[0];
  assign k_row = {k_slot, k_beat[4:1]};
  assign k_first = k_beat == 5'd0;
  assign k_last = k_beat == 5'd31;
  assign k_error = k_error_mark[k_slot];

  // Next K pass, worked out ahead so that passes can follow without a gap. The
  // tile count of an active slot is fixed, so last_tile may lag k_tile by a cycle:
  // it is right long before the pass ends.
  always_ff @(posedge clk) begin
    last_tile <= k_tile == slot_tiles[k_slot];
  end

  assign follow_slot = last_tile ? k_slot + 2'd1 : k_slot;
  assign follow_tile = last_tile ? 2'd0 : k_tile + 2'd1;
  assign k_start_slot = k_active ? follow_slot : k_slot;
  assign k_start_tile = k_active ? follow_tile : k_tile;
  assign pending_ready = k_start_tile != 2'd0 || slot_startable[k_start_slot];
  // Contexts are taken and freed in the same order, so the one that a returning V
  // credit frees is the next to be taken, in the same cycle.
  assign context_available = contexts_in_use != ALL_CONTEXTS || context_release;
  assign k_start = (!k_active || k_pass_done) && pending_ready && context_available;
  assign k_start_context = allocate_pointer;
  assign k_start_first_page = slot_first_page[k_start_slot];
  assign k_start_last_page = slot_last_page[k_start_slot];

  // Landed flag for the beat of the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      k_landed_ok <= 1'b0;
    end else if (k_start) begin
      k_landed_ok <= landed_by_next(k_landed[k_start_slot], k_landing[k_start_slot], 6'd0);
    end else if (k_grant) begin
      k_landed_ok <= landed_by_next(k_landed[k_slot], k_landing[k_slot], {1'b0, k_beat} + 6'd1);
    end else begin
      k_landed_ok <= landed_by_next(k_landed[k_slot], k_landing[k_slot], {1'b0, k_beat});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      k_active <= 1'b0;
      k_slot <= '0;
      k_tile <= '0;
      k_beat <= '0;
      k_context <= '0;
      allocate_pointer <= '0;
    end else if (k_start) begin
      k_active <= 1'b1;
      k_slot <= k_start_slot;
      k_tile <= k_start_tile;
      k_beat <= '0;
      k_context <= allocate_pointer;
      allocate_pointer <= next_context(allocate_pointer);
    end else if (k_pass_done) begin
      k_active <= 1'b0;
      k_slot <= follow_slot;
      k_tile <= follow_tile;
    end else if (k_grant) begin
      k_beat <= k_beat + 5'd1;
    end
  end

  // Contexts in use
  always_ff @(posedge clk) begin
    if (reset) begin
      contexts_in_use <= '0;
    end else if (k_start && !context_release) begin
      contexts_in_use <= contexts_in_use + 4'd1;
    end else if (context_release && !k_start) begin
      contexts_in_use <= contexts_in_use - 4'd1;
    end
  end

  // V read
  assign v_grant = v_active && v_landed_ok && v_credit_available;
  assign v_pass_done = v_grant && v_beat == 5'd31;

  assign v_pair = v_beat[0];
  assign v_row = {v_slot, v_beat[4:1]};
  assign v_first = v_beat == 5'd0;
  assign v_last = v_beat == 5'd31;
  assign v_error = v_error_mark[v_slot];

  // Next V pass, in the order of the K passes
  assign eligible_padded = POINTER_VALUES'(context_eligible);
  assign slot_padded = (2 * POINTER_VALUES)'(context_slot);
  assign tile_padded = (2 * POINTER_VALUES)'(context_tile);
  assign last_page_padded = POINTER_VALUES'(context_last_page);
  assign start_pointer = v_active ? v_pointer_next : v_context;
  assign v_start = (!v_active || v_pass_done) && eligible_padded[start_pointer];
  assign v_start_context = start_pointer;
  assign v_start_slot = slot_padded[start_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      v_landed_ok <= 1'b0;
    end else if (v_start) begin
      v_landed_ok <= landed_by_next(v_landed[v_start_slot], v_landing[v_start_slot], 6'd0);
    end else if (v_grant) begin
      v_landed_ok <= landed_by_next(v_landed[v_slot], v_landing[v_slot], {1'b0, v_beat} + 6'd1);
    end else begin
      v_landed_ok <= landed_by_next(v_landed[v_slot], v_landing[v_slot], {1'b0, v_beat});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v_active <= 1'b0;
      v_context <= '0;
      v_pointer_next <= next_context('0);
      v_slot <= '0;
      v_tile <= '0;
      v_beat <= '0;
      v_last_page <= 1'b0;
    end else if (v_start) begin
      v_active <= 1'b1;
      v_context <= start_pointer;
      v_pointer_next <= next_context(start_pointer);
      v_slot <= v_start_slot;
      v_tile <= tile_padded[start_pointer];
      v_beat <= '0;
      v_last_page <= last_page_padded[start_pointer];
    end else if (v_pass_done) begin
      v_active <= 1'b0;
      v_context <= v_pointer_next;
      v_pointer_next <= next_context(v_pointer_next);
    end else if (v_grant) begin
      v_beat <= v_beat + 5'd1;
    end
  end

  // Fill write takes the cycle that its pair is free
  assign write_blocked = write_half ? v_grant && v_pair == write_pair : k_grant && k_pair == write_pair;
  assign write_grant = write_request && !write_blocked;

  // Checks
  contexts_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    contexts_in_use <= ALL_CONTEXTS);
  v_pass_follows_k: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    v_start |-> contexts_in_use != 4'd0);
  release_when_held: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    context_release |-> contexts_in_use != 4'd0);

  // Check state, counted apart from the release logic above: V beats granted and V
  // credits seen at the port since the reset, the beat count at which each
  // context's last V pass ended, and whether a context's pass has yet to end its V
  // pass. A K pass may start on a context only once that V pass has ended and the
  // credits have caught up with its count.
  logic [15:0]                     check_beats_sent;
  logic [15:0]                     check_credits_back;
  logic [POINTER_VALUES-1:0][15:0] check_pass_end;
  logic [POINTER_VALUES-1:0]       check_pass_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_beats_sent <= '0;
      check_credits_back <= '0;
      check_pass_end <= '0;
      check_pass_open <= '0;
    end else begin
      if (v_grant) begin
        check_beats_sent <= check_beats_sent + 16'd1;
      end
      if (v_credit) begin
        check_credits_back <= check_credits_back + 16'd1;
      end
      if (v_pass_done) begin
        check_pass_end[v_context] <= check_beats_sent + 16'd1;
        check_pass_open[v_context] <= 1'b0;
      end
      if (k_start) begin
        check_pass_open[k_start_context] <= 1'b1;
      end
    end
  end

  k_start_after_v_credits: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    k_start |-> !check_pass_open[k_start_context] && $signed(check_credits_back - check_pass_end[k_start_context]) >= 0);

endmodule
