// Fill engine: page descriptors to AXI4 reads, R beats to bank writes.
// For each head descriptor we reserve the ring's tail slot and issue two
// 64-beat INCR bursts, K then V, and remember each burst's slot and half in
// issue order. R beats are counted against the oldest burst, paired into
// 512-bit stream beats and handed to a one-beat write buffer that holds the
// beat until the bank grant.
module kvb_fill
  import kvb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         head_valid,
  input  logic [63:0]  head_descriptor,
  output logic         pop,
  input  logic         slot_free,
  input  logic [1:0]   tail_slot,
  output logic         reserve,
  output logic [1:0]   reserve_tiles,
  output logic         reserve_first_page,
  output logic         reserve_last_page,
  output logic         axi_arvalid_q,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready_q,
  input  logic [255:0] axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_rlast,
  input  logic [3:0]   arcache_setting,
  input  logic [2:0]   arprot_setting,
  output logic         write_request,
  output logic         write_half,
  output logic [1:0]   write_slot,
  output logic [4:0]   write_beat,
  output logic [511:0] write_data,
  output logic         write_error,
  input  logic         write_grant,
  output logic         set_axi_resp,
  output logic         set_axi_stray,
  output logic         reads_outstanding
);

  localparam int TRACKER_DEPTH = 2 * SLOTS;

  // Address channel
  logic                  issue_half;
  logic                  start;
  logic                  address_taken;
  logic [1:0]            issue_slot;
  logic [BLOCK_BITS-1:0] v_block;
  logic                  burst_accepted;
  logic                  accepted_half;

  // Burst tracker
  logic [1:0]            tracker_slot [TRACKER_DEPTH];
  logic                  tracker_half [TRACKER_DEPTH];
  logic [3:0]            tracker_write;
  logic [3:0]            tracker_read;
  logic [3:0]            tracker_used;
  logic                  tracker_room;
  logic                  outstanding;
  logic [1:0]            current_slot;
  logic                  current_half;

  // Read data
  logic                  r_valid;
  logic [255:0]          r_data;
  logic                  r_error;
  logic                  r_last;
  logic [5:0]            beat_count;
  logic                  beat_taken;
  logic                  burst_end;
  logic                  low_beat;
  logic                  complete;
  logic                  low_clk;
  logic                  beat_clk;
  logic [255:0]          low_data;
  logic                  low_error;

  assign axi_arlen = AXI_BURST_LENGTH;
  assign axi_arsize = AXI_BEAT_SIZE;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arid = AXI_ID;

  // Page start
  assign tracker_used = tracker_write - tracker_read;
  assign tracker_room = tracker_used <= 4'(TRACKER_DEPTH - 2);
  assign start = ~axi_arvalid_q & head_valid & slot_free & tracker_room & ~burst_accepted;
  assign address_taken = axi_arvalid_q & axi_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
      reserve <= 1'b0;
      axi_arvalid_q <= 1'b0;
      burst_accepted <= 1'b0;
    end else begin
      pop <= start;
      reserve <= start;
      burst_accepted <= address_taken;
      if (start) begin
        axi_arvalid_q <= 1'b1;
      end else if (address_taken && issue_half) begin
        axi_arvalid_q <= 1'b0;
      end
    end
  end

  // Address registers, held while the address waits for arready
  always_ff @(posedge clk) begin
    accepted_half <= issue_half;
    if (start) begin
      reserve_tiles <= head_descriptor[DESC_TILES_LSB +: 2];
      reserve_first_page <= head_descriptor[DESC_FIRST_PAGE];
      reserve_last_page <= head_descriptor[DESC_LAST_PAGE];
      issue_slot <= tail_slot;
      issue_half <= 1'b0;
      v_block <= head_descriptor[DESC_V_BLOCK_LSB +: BLOCK_BITS];
      axi_araddr <= {head_descriptor[DESC_K_BLOCK_LSB +: BLOCK_BITS], 11'b0};
      axi_arcache <= arcache_setting;
      axi_arprot <= arprot_setting;
    end else if (address_taken && !issue_half) begin
      issue_half <= 1'b1;
      axi_araddr <= {v_block, 11'b0};
    end
  end

  // Burst tracker in issue order
  assign outstanding = tracker_write != tracker_read;
  assign current_slot = tracker_slot[tracker_read[2:0]];
  assign current_half = tracker_half[tracker_read[2:0]];

  always_ff @(posedge clk) begin
    if (burst_accepted) begin
      tracker_slot[tracker_write[2:0]] <= issue_slot;
      tracker_half[tracker_write[2:0]] <= accepted_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_write <= 4'd0;
      tracker_read <= 4'd0;
      reads_outstanding <= 1'b0;
    end else begin
      if (burst_accepted) begin
        tracker_write <= tracker_write + 4'd1;
      end
      if (burst_end) begin
        tracker_read <= tracker_read + 4'd1;
      end
      reads_outstanding <= axi_arvalid_q | burst_accepted | outstanding;
    end
  end

  // R input register
  always_ff @(posedge clk) begin
    r_data <= axi_rdata;
    r_error <= axi_rresp[1];
    r_last <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rready_q <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      axi_rready_q <= 1'b1;
      r_valid <= axi_rvalid & axi_rready_q;
    end
  end

  // Beat count, which decides where a burst ends whatever rlast says
  assign beat_taken = r_valid & outstanding;
  assign burst_end = beat_taken & (beat_count == 6'd63);
  assign low_beat = beat_taken & ~beat_count[0];
  assign complete = beat_taken & beat_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 6'd0;
      set_axi_resp <= 1'b0;
      set_axi_stray <= 1'b0;
    end else begin
      if (beat_taken) begin
        beat_count <= beat_count + 6'd1;
      end
      set_axi_resp <= beat_taken & r_error;
      set_axi_stray <= (r_valid & ~outstanding) | (beat_taken & (r_last != (beat_count == 6'd63)));
    end
  end

  // Beat assembly
  kvb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_beat),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= r_data;
    low_error <= r_error;
  end

  // Write buffer
  kvb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_data <= {r_data, low_data};
    write_error <= r_error | low_error;
    write_beat <= beat_count[5:1];
    write_slot <= current_slot;
    write_half <= current_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request <= 1'b0;
    end else begin
      write_request <= complete | (write_request & ~write_grant);
    end
  end

  // Reads win at the banks for at most one cycle and stream beats complete
  // at most every other cycle, so a held beat is always gone by the next.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) complete |-> (~write_request | write_grant))
    else $error("fill write buffer overflow");

  assert property (@(posedge clk) disable iff (reset !== 1'b0) burst_accepted |-> (tracker_used < 4'(TRACKER_DEPTH)))
    else $error("fill burst tracker overflow");

endmodule
