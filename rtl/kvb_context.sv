// One query-tile context, held from the start of a K pass until the last V credit of
// its pass is back. It records the slot and tile of its pass, counts the updated
// rescale rows that wait to be sent, and becomes eligible for its V pass once the K
// pass is over and all 16 rows have left. The rescale rows sit in a 16-row buffer
// with a clock gate per row.
module kvb_context
  import kvb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // Pass events
  input  logic        allocate,
  input  logic [1:0]  allocate_slot,
  input  logic [1:0]  allocate_tile,
  input  logic        allocate_first_page,
  input  logic        allocate_last_page,
  input  logic        k_finished,
  input  logic        v_started,
  input  logic        v_finished,
  input  logic        released,

  // Rescale rows
  input  logic        update_write,
  input  logic [3:0]  update_row,
  input  logic [95:0] update_data,
  input  logic        row_sent,
  input  logic        rows_finished,
  input  logic [3:0]  read_row,
  output logic [95:0] read_data,

  // State
  output logic [1:0]  slot,
  output logic [1:0]  tile,
  output logic        first_page,
  output logic        last_page,
  output logic        row_ready,
  output logic        eligible
);

  typedef enum logic [2:0] {
    FREE,
    K_PASS,
    RESCALE,
    V_ELIGIBLE,
    V_PASS,
    V_DRAIN
  } state_t;

  state_t                              state;
  logic [4:0]                          rows_waiting;
  logic                                rows_done;
  logic [ROWS_PER_TILE-1:0]            row_clock;
  logic [ROWS_PER_TILE-1:0][95:0]      buffer;

  // Pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FREE;
      rows_done <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (allocate) begin
            state <= K_PASS;
            rows_done <= 1'b0;
          end
        end
        K_PASS: begin
          if (rows_finished) begin
            rows_done <= 1'b1;
          end
          if (k_finished) begin
            state <= rows_done || rows_finished ? V_ELIGIBLE : RESCALE;
          end
        end
        RESCALE: begin
          if (rows_finished) begin
            state <= V_ELIGIBLE;
          end
        end
        V_ELIGIBLE: begin
          if (v_started) begin
            state <= V_PASS;
          end
        end
        V_PASS: begin
          if (v_finished) begin
            state <= V_DRAIN;
          end
        end
        V_DRAIN: begin
          if (released && allocate) begin
            state <= K_PASS;
            rows_done <= 1'b0;
          end else if (released) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  assign eligible = state == V_ELIGIBLE;

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot <= allocate_slot;
      tile <= allocate_tile;
      first_page <= allocate_first_page;
      last_page <= allocate_last_page;
    end
  end

  // Rows updated and not yet sent
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_waiting <= '0;
    end else if (update_write && !row_sent) begin
      rows_waiting <= rows_waiting + 5'd1;
    end else if (row_sent && !update_write) begin
      rows_waiting <= rows_waiting - 5'd1;
    end
  end

  assign row_ready = rows_waiting != 5'd0;

  // Rescale buffer
  for (genvar row = 0; row < ROWS_PER_TILE; row++) begin : g_row
    kvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_write && update_row == 4'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clock[row])
    );

    logic [95:0] stored;

    always_ff @(posedge row_clock[row]) begin
      stored <= update_data;
    end

    assign buffer[row] = stored;
  end

  assign read_data = buffer[read_row];

  // Checks
  allocate_when_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    allocate |-> state == FREE || (state == V_DRAIN && released));
  release_after_v_pass: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    released |-> state == V_DRAIN);
  update_while_held: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    update_write |-> state inside {K_PASS, RESCALE});
  rows_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    rows_waiting <= 5'(ROWS_PER_TILE));
  send_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    row_sent |-> row_ready || update_write);

endmodule
