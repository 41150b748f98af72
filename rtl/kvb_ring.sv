// Page ring: four bank slots filled at the tail and retired from the head.
// Each slot keeps its descriptor flags, the landed-beat count and error mark of its
// K and V halves, and a done bit for every pass. A granted bank write is counted in
// the cycle after its grant, and the streams see both the count and the landing that
// will raise it at the next edge. The head slot retires once both passes of every
// tile have been granted in full.
module kvb_ring
  import kvb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Reservation from the fill engine
  input  logic                  reserve,
  input  logic [1:0]            reserve_tiles,
  input  logic                  reserve_first_page,
  input  logic                  reserve_last_page,
  output logic                  slot_free,
  output logic [1:0]            tail_slot,

  // Granted bank writes
  input  logic                  write_grant,
  input  logic                  write_half,
  input  logic [1:0]            write_slot,
  input  logic                  write_error,

  // Finished passes
  input  logic                  k_pass_done,
  input  logic [1:0]            k_done_slot,
  input  logic [1:0]            k_done_tile,
  input  logic                  v_pass_done,
  input  logic [1:0]            v_done_slot,
  input  logic [1:0]            v_done_tile,

  // Slot state for the streams
  output logic [SLOTS-1:0]      slot_startable,
  output logic [SLOTS-1:0][1:0] slot_tiles,
  output logic [SLOTS-1:0]      slot_first_page,
  output logic [SLOTS-1:0]      slot_last_page,
  output logic [SLOTS-1:0][5:0] k_landed,
  output logic [SLOTS-1:0][5:0] v_landed,
  output logic [SLOTS-1:0]      k_landing,
  output logic [SLOTS-1:0]      v_landing,
  output logic [SLOTS-1:0]      k_error_mark,
  output logic [SLOTS-1:0]      v_error_mark,

  // Status
  input  logic                  reads_outstanding,
  input  logic                  queue_empty,
  input  logic                  credits_drained,
  output logic [2:0]            page_count,
  output logic                  page_retired,
  output logic                  idle
);

  logic [1:0]                  head_slot;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][3:0]       k_done;
  logic [SLOTS-1:0][3:0]       v_done;
  logic [3:0]                  head_tile_mask;
  logic                        retire;
  logic                        landing;
  logic                        landing_half;
  logic [1:0]                  landing_slot;
  logic                        landing_error;

  // Landing of granted writes
  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
    end else begin
      landing <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    landing_half <= write_half;
    landing_slot <= write_slot;
    landing_error <= write_error;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      k_landing[slot] = landing && landing_slot == 2'(slot) && !landing_half;
      v_landing[slot] = landing && landing_slot == 2'(slot) && landing_half;
    end
  end

  // Retire check on the head slot
  always_comb begin
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      head_tile_mask[tile] = tile <= int'(slot_tiles[head_slot]);
    end
  end

  assign retire = slot_valid[head_slot] && ((k_done[head_slot] & v_done[head_slot] & head_tile_mask) == head_tile_mask);

  assign slot_free = !slot_valid[tail_slot];

  // Head, tail and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head_slot <= '0;
      tail_slot <= '0;
      page_count <= '0;
      page_retired <= 1'b0;
      idle <= 1'b1;
    end else begin
      if (reserve) begin
        tail_slot <= tail_slot + 2'd1;
      end
      if (retire) begin
        head_slot <= head_slot + 2'd1;
      end
      if (reserve && !retire) begin
        page_count <= page_count + 3'd1;
      end else if (retire && !reserve) begin
        page_count <= page_count - 3'd1;
      end
      page_retired <= retire;
      idle <= page_count == 3'd0 && !reserve && !reads_outstanding && queue_empty && credits_drained;
    end
  end

  // Per-slot state
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset || (reserve && tail_slot == 2'(slot))) begin
        slot_valid[slot] <= !reset;
        k_done[slot] <= '0;
        v_done[slot] <= '0;
        k_landed[slot] <= '0;
        v_landed[slot] <= '0;
        k_error_mark[slot] <= 1'b0;
        v_error_mark[slot] <= 1'b0;
      end else begin
        if (retire && head_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
        if (k_landing[slot]) begin
          k_landed[slot] <= k_landed[slot] + 6'd1;
          k_error_mark[slot] <= k_error_mark[slot] || landing_error;
        end
        if (v_landing[slot]) begin
          v_landed[slot] <= v_landed[slot] + 6'd1;
          v_error_mark[slot] <= v_error_mark[slot] || landing_error;
        end
        if (k_pass_done && k_done_slot == 2'(slot)) begin
          k_done[slot][k_done_tile] <= 1'b1;
        end
        if (v_pass_done && v_done_slot == 2'(slot)) begin
          v_done[slot][v_done_tile] <= 1'b1;
        end
      end
    end
  end

  // Descriptor flags of each slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reserve && tail_slot == 2'(slot)) begin
        slot_tiles[slot] <= reserve_tiles;
        slot_first_page[slot] <= reserve_first_page;
        slot_last_page[slot] <= reserve_last_page;
      end
    end
  end

  // A slot whose first K pass has finished still holds an older page until it retires.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_startable[slot] = slot_valid[slot] && !k_done[slot][0];
    end
  end

  // Checks
  reserve_into_free_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reserve |-> slot_free);
  write_into_valid_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_grant |-> slot_valid[write_slot]);
  landed_within_half: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    landing |-> (landing_half ? v_landed[landing_slot] : k_landed[landing_slot]) < 6'(BEATS_PER_HALF));

endmodule
