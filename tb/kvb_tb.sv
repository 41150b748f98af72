`timescale 1ns/1ps

// Self-checking top-level testbench of kvb
module kvb_tb;
  import kvb_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // AXI read channels
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   axi_rid = '0;

  // Descriptors
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;

  // Streams, returns and rescale rows
  logic         k_valid;
  logic [511:0] k_data;
  logic [2:0]   k_context;
  logic [1:0]   k_tile;
  logic         k_first;
  logic         k_last;
  logic         k_error;
  logic         k_credit = 1'b0;
  logic         v_valid;
  logic [511:0] v_data;
  logic [2:0]   v_context;
  logic [1:0]   v_tile;
  logic         v_first;
  logic         v_last;
  logic         v_last_page;
  logic         v_error;
  logic         v_credit = 1'b0;
  logic         rescale_valid;
  logic [2:0]   rescale_context;
  logic [1:0]   rescale_tile;
  logic [3:0]   rescale_row;
  logic [95:0]  rescale_data;
  logic         rescale_credit = 1'b0;
  logic         score_valid = 1'b0;
  logic         score_ready;
  logic [95:0]  score_data = '0;

  // APB and scan
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kvb dut (.*);

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int score_latency = 24;
  real period_ns = 0.937;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("score_latency=%d", score_latency));
  end

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // Reporting
  longint cycle = 0;
  int error_count = 0;
  bit finished = 1'b0;
  string first_error = "";

  function automatic void fail(input string message);
    string line;
    error_count++;
    line = $sformatf("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count == 1) first_error = line;
    if (error_count <= 25) $display("%s", line);
  endfunction

  // Core-side scoreboard
  typedef enum int {ENABLE_OFF, ENABLE_CHANGING, ENABLE_ON} enable_t;

  int contexts = 4;
  Page schedule [$];
  Page offered;
  Page taken [$];
  Pass held [8];
  Pass awaiting_return [$];
  Pass v_order [$];
  Pass k_pass;
  Pass v_pass;
  RescaleRow expected_rescale [$];
  int next_k_page = 0;
  int k_passes = 0;
  int next_k_tile = 0;
  int retired_count = 0;
  longint retire_cycles [$];
  int released_cycles = 0;

  logic [31:0] state_max [64];
  logic [31:0] state_sum [64];
  bit state_known [64];

  bit expect_axi_resp = 1'b0;
  bit expect_axi_stray = 1'b0;
  bit expect_return_tag = 1'b0;
  bit expect_score_value = 1'b0;

  enable_t enable_state = ENABLE_OFF;
  logic [23:0] credits_register = 24'h10_1010;
  logic [6:0] attr_register = 7'h03;
  int k_limit = 16;
  int v_limit = 16;
  int rescale_limit = 16;
  int k_outstanding = 0;
  int v_outstanding = 0;
  int rescale_outstanding = 0;
  longint starved [2] = '{-100, -100};
  longint pressed [2] = '{-100, -100};
  longint stream_last_beat [2] = '{-100, -100};
  longint context_released [8] = '{default: -100};
  bit credits_pending = 1'b0;

  // V beats at the value engine, in credit order
  Pass v_unconsumed [$];
  int v_unconsumed_beat [$];

  // AXI slave
  Burst read_queue [$];
  int bursts_requested = 0;
  bit ar_waiting = 1'b0;
  logic [62:0] ar_held = '0;
  bit r_stray = 1'b0;
  bit r_last_fault = 1'b0;
  int stray_pending = 0;
  int strays_after_reset = 0;
  bit reads_at_reset = 1'b0;
  int burst_response [int];
  int burst_error_at [int];
  int burst_delay [int];
  int burst_last_fault [int];

  // Engines
  ScoreJob score_jobs [$];
  int score_passes = 0;
  int score_row = 0;
  bit score_extra = 1'b0;
  bit extra_return_request = 1'b0;
  int corrupt_return [int];
  logic [31:0] crafted_max [int];
  logic [31:0] crafted_sum [int];
  int k_buffer = 0;
  int v_buffer = 0;
  int rescale_buffer = 0;

  // Stimulus settings
  int memory_latency = 16;
  int ar_gap_percent = 0;
  int r_gap_percent = 0;
  int r_pause_percent = 0;
  int burst_pause_percent = 0;
  longint r_pause_end = 0;
  bit ar_hold = 1'b0;
  int desc_gap_percent = 0;
  int score_gap_percent = 0;
  int k_stall_percent = 0;
  int v_stall_percent = 0;
  int rescale_stall_percent = 0;
  bit k_hold = 1'b0;
  bit v_hold = 1'b0;
  int v_hold_budget = 0;
  bit rescale_hold = 1'b0;
  int v_last_stall = 0;
  longint v_stalled_until = 0;
  int exokay_percent = 0;
  bit random_rid = 1'b0;
  int mask_percent = 3;
  int early_score_period = 0;

  // One burst held back until a watched pass nears its end, and one V credit timed against it
  int aligned_burst = -1;
  string arrival_delays = "";
  Page watched_page = null;
  int watched_tile = 0;
  int watched_half = 0;
  int align_offset = 0;
  int credit_offset = 0;
  longint release_cycle = 0;
  longint credit_cycle = 0;

  Random page_random = new(64'h1);
  Random desc_random = new(64'h2);
  Random axi_random = new(64'h3);
  Random score_random = new(64'h4);
  Random engine_random = new(64'h5);

  // Counters for the summary
  int pages_retired = 0;
  int k_beats_checked = 0;
  int v_beats_checked = 0;
  int rescale_rows_checked = 0;
  int returns_applied = 0;
  int r_beats_accepted = 0;
  int apb_accesses = 0;
  int vectors_checked = 0;
  logic [287:0] vectors [$];
  int fill_bounds_checked = 0;
  int directed_rows_checked = 0;
  int credit_waits = 0;

  // Rescale rows that a case file gives, in port order
  typedef struct packed {
    logic [15:0] line;
    logic [15:0] page;
    logic [1:0]  tile;
    logic [3:0]  row;
    logic [95:0] data;
  } case_row_t;

  Page case_pages [$];
  case_row_t case_rows [$];
  int case_rows_checked = 0;

  // Handshake outputs against the raw resets
  function automatic void check_reset_outputs();
    if (rst_n === 1'b0) begin
      if ({axi_arvalid, axi_rready, desc_ready, score_ready, k_valid, v_valid, rescale_valid} !== 7'b0) begin
        fail($sformatf("handshake output high while rst_n is low: arvalid %b rready %b desc_ready %b score_ready %b k_valid %b %s",
                       axi_arvalid, axi_rready, desc_ready, score_ready, k_valid,
                       $sformatf("v_valid %b rescale_valid %b", v_valid, rescale_valid)));
      end
    end
  endfunction

  always @(negedge clk) check_reset_outputs();

  always @(posedge pclk or negedge pclk) begin
    if (presetn === 1'b0 && apb_ready !== 1'b0) fail("apb_ready high while presetn is low");
  end

  // The synchronized reset holds the logic for two edges after rst_n rises
  function automatic void check_ready_outputs();
    if (released_cycles <= 2 && {axi_arvalid, axi_rready, desc_ready, score_ready, k_valid, v_valid, rescale_valid} !== 7'b0) begin
      fail($sformatf("handshake output high %0d edges after rst_n rose, with the core still in reset", released_cycles));
    end
    if (released_cycles <= 5) return;
    if (axi_rready !== 1'b1) fail("axi_rready low while the core is out of reset");
    if (score_ready !== 1'b1) fail("score_ready low while the core is out of reset");
    if ($isunknown({axi_arvalid, desc_ready, k_valid, v_valid, rescale_valid})) fail("a valid or ready output is unknown");
  endfunction

  // Core reset of the outside models
  function automatic void reset_core_models();
    if (read_queue.size() > 0) reads_at_reset = 1'b1;
    if (read_queue.size() > 0 && strays_after_reset > 0) begin
      stray_pending = strays_after_reset;
      strays_after_reset = 0;
    end
    taken.delete();
    awaiting_return.delete();
    v_order.delete();
    expected_rescale.delete();
    k_pass = null;
    v_pass = null;
    for (int c = 0; c < 8; c++) held[c] = null;
    for (int c = 0; c < 8; c++) context_released[c] = -100;
    v_unconsumed.delete();
    v_unconsumed_beat.delete();
    v_stalled_until = 0;
    credits_pending = 1'b0;
    stream_last_beat = '{-100, -100};
    aligned_burst = -1;
    watched_page = null;
    release_cycle = 0;
    credit_cycle = 0;
    next_k_page = 0;
    next_k_tile = 0;
    k_passes = 0;
    retired_count = 0;
    retire_cycles.delete();
    released_cycles = 0;
    for (int row = 0; row < 64; row++) state_known[row] = 1'b0;

    expect_axi_resp = 1'b0;
    expect_axi_stray = 1'b0;
    expect_return_tag = 1'b0;
    expect_score_value = 1'b0;
    enable_state = ENABLE_OFF;
    credits_register = 24'h10_1010;
    attr_register = 7'h03;
    k_limit = 16;
    v_limit = 16;
    rescale_limit = 16;
    k_outstanding = 0;
    v_outstanding = 0;
    rescale_outstanding = 0;

    read_queue.delete();
    bursts_requested = 0;
    ar_waiting = 1'b0;
    r_stray = 1'b0;
    score_jobs.delete();
    score_passes = 0;
    score_row = 0;
    score_extra = 1'b0;
    k_buffer = 0;
    v_buffer = 0;
    rescale_buffer = 0;

    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_rlast <= 1'b0;
    score_valid <= 1'b0;
    k_credit <= 1'b0;
    v_credit <= 1'b0;
    rescale_credit <= 1'b0;
  endfunction

  // Descriptors
  function automatic void observe_descriptor();
    if (desc_ready === 1'b1 && enable_state == ENABLE_OFF) fail("desc_ready high while CTRL.ENABLE is 0");
    if (desc_valid && desc_ready === 1'b1) begin
      if (offered == null) begin
        fail("descriptor taken while the scheduler was withdrawing it");
        return;
      end
      offered.index = taken.size();
      taken.push_back(offered);
      offered = null;
    end
  endfunction

  function automatic void drive_descriptor();
    if (offered == null && schedule.size() > 0) begin
      if (!desc_random.percent(desc_gap_percent)) offered = schedule.pop_front();
    end
    desc_valid <= offered != null;
    desc_data <= (offered != null) ? offered.descriptor() : desc_random.next();
  endfunction

  // AXI read address
  function automatic void accept_burst();
    int page_index;
    int half;
    Page page;
    Burst burst;

    page_index = bursts_requested / 2;
    half = bursts_requested % 2;
    bursts_requested++;
    if (page_index >= taken.size()) begin
      fail($sformatf("read of page %0d requested before its descriptor was taken", page_index));
      return;
    end
    page = taken[page_index];
    if (axi_araddr !== {half ? page.v_block : page.k_block, 11'b0}) begin
      fail($sformatf("read address %h, expected the %s block of page %0d at %h", axi_araddr, half ? "V" : "K", page_index,
                     {half ? page.v_block : page.k_block, 11'b0}));
    end
    if (axi_arlen !== 8'd63 || axi_arsize !== 3'b101 || axi_arburst !== 2'b01 || axi_arid !== 4'd0) begin
      fail($sformatf("read burst with len %0d size %b burst %b id %0d", axi_arlen, axi_arsize, axi_arburst, axi_arid));
    end
    if (axi_arcache !== attr_register[3:0] || axi_arprot !== attr_register[6:4]) begin
      fail($sformatf("arcache %h arprot %h, AXI_ATTR holds %h", axi_arcache, axi_arprot, attr_register));
    end
    if (half == 0 && page_index >= SLOTS) begin
      if (!taken[page_index - SLOTS].final_v_started) begin
        fail($sformatf("page %0d requested while page %0d still holds its ring slot", page_index, page_index - SLOTS));
      end
    end

    burst = new();
    burst.number = bursts_requested - 1;
    burst.page = page;
    burst.half = half;
    burst.beat = 0;
    burst.ready = cycle + memory_latency + (burst_delay.exists(bursts_requested - 1) ? burst_delay[bursts_requested - 1] : 0);
    burst.response = burst_response.exists(bursts_requested - 1) ? burst_response[bursts_requested - 1] % 4 : 0;
    burst.late_error = burst_response.exists(bursts_requested - 1) ? burst_response[bursts_requested - 1] >= 4 : 1'b0;
    burst.error_at = burst_error_at.exists(bursts_requested - 1) ? burst_error_at[bursts_requested - 1] : 37;
    burst.last_fault = burst_last_fault.exists(bursts_requested - 1) ? burst_last_fault[bursts_requested - 1] : 0;
    read_queue.push_back(burst);
    if (read_queue.size() > 2 * SLOTS) fail($sformatf("%0d bursts outstanding", read_queue.size()));
  endfunction

  function automatic void observe_address();
    logic [62:0] request;
    request = {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot};
    if (ar_waiting && (axi_arvalid !== 1'b1 || request !== ar_held)) fail("read request changed or withdrawn before axi_arready");
    if (axi_arvalid === 1'b1 && axi_arready) accept_burst();
    ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
    ar_held = request;
  endfunction

  function automatic void drive_address_ready();
    bit gap;
    gap = axi_random.percent(ar_gap_percent);
    axi_arready <= !ar_hold && !gap;
  endfunction

  // AXI read data
  function automatic void observe_read_data();
    Burst burst;
    if (!(axi_rvalid && axi_rready === 1'b1)) return;
    r_beats_accepted++;
    if (r_stray) begin
      expect_axi_stray = 1'b1;
      return;
    end
    if (read_queue.size() == 0) begin
      fail("bench: R beat accepted with no burst queued");
      return;
    end
    burst = read_queue[0];
    if (axi_rresp[1]) begin
      if (burst.page.error_beat[burst.half] == 64) begin
        burst.page.error_beat[burst.half] = burst.beat;
        burst.page.error_landed[burst.half] = cycle;
      end
      expect_axi_resp = 1'b1;
    end
    if (r_last_fault) expect_axi_stray = 1'b1;
    if (burst.beat % 2 == 1) burst.page.landed[burst.half][burst.beat / 2] = cycle;
    burst.beat++;
    if (burst.beat == 64) void'(read_queue.pop_front());
  endfunction

  function automatic void drive_read_data();
    Burst burst;
    logic [39:0] address;
    logic [1:0] response;
    bit last;
    bit gap;

    if (axi_rvalid && axi_rready !== 1'b1) return;
    r_stray = 1'b0;
    r_last_fault = 1'b0;

    if (stray_pending > 0) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= {4{axi_random.next()}};
      axi_rresp <= 2'b00;
      axi_rlast <= stray_pending == 1;
      axi_rid <= '0;
      r_stray = 1'b1;
      stray_pending--;
      return;
    end

    // Short gaps at random and now and then a pause that the streams must wait out. Some bursts
    // also wait long enough for their passes to wait on them from the first beat, and then
    // stop again after the first stream beat, so that a late start shows. A held burst starts
    // only at its release cycle.
    burst = null;
    if (read_queue.size() > 0) begin
      gap = axi_random.percent(r_gap_percent);
      if (cycle + 1 >= read_queue[0].ready && cycle >= r_pause_end && !gap) burst = read_queue[0];
      if (burst != null && burst.number == aligned_burst && burst.beat == 0 && (release_cycle == 0 || cycle + 1 < release_cycle)) begin
        burst = null;
      end
      if (burst != null && burst.beat == 0 && !burst.paused) begin
        burst.paused = 1'b1;
        if (axi_random.percent(burst_pause_percent)) begin
          burst.split = 1'b1;
          r_pause_end = cycle + 150;
          burst = null;
        end
      end
      if (burst != null && burst.beat == 2 && burst.split) begin
        burst.split = 1'b0;
        r_pause_end = cycle + 6;
        burst = null;
      end
      if (burst != null && axi_random.percent(r_pause_percent)) begin
        r_pause_end = cycle + 8 + longint'(axi_random.below(16));
        burst = null;
      end
    end
    if (burst != null) begin
      address = {burst.half ? burst.page.v_block : burst.page.k_block, 11'b0} + 40'(32 * burst.beat);
      response = axi_random.percent(exokay_percent) ? 2'b01 : 2'b00;
      if (burst.response != 0 && (burst.beat == burst.error_at || (burst.beat == 0 && !burst.late_error))) response = 2'(burst.response);
      last = burst.beat == 63;
      if (burst.last_fault == 1 && burst.beat == 20) last = 1'b1;
      if (burst.last_fault == 2 && burst.beat == 63) last = 1'b0;
      r_last_fault = last != (burst.beat == 63);
      axi_rvalid <= 1'b1;
      axi_rdata <= memory_beat(address);
      axi_rresp <= response;
      axi_rlast <= last;
      axi_rid <= random_rid ? 4'(axi_random.next()) : 4'd0;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rdata <= {4{axi_random.next()}};
      axi_rresp <= 2'(axi_random.next());
      axi_rlast <= 1'b0;
    end
  endfunction

  // Whether a beat waited on nothing but its R beat: the pass had reached it, a credit was there
  // and, for a first beat, the stream was free, the context free and the rescale rows sent.
  // A beat can be read five cycles after its R beat and the read pipeline is five cycles long,
  // so a predecessor at the port by landed + 9 had left the stream free in time. That holds only
  // with six credits to spare, for the beats still in the pipeline.
  function automatic bit waited_on_data(input int half, input Pass pass, input int beat, input longint landed);
    longint free_by;
    if (starved[half] >= landed - 3) return 1'b0;
    free_by = (pressed[half] < landed - 3) ? landed + 9 : landed;
    if (beat > 0) return pass.last_beat[half] <= free_by;
    if (stream_last_beat[half] > free_by) return 1'b0;
    if (half == 0) return context_released[pass.context_number] < landed;
    return pass.last_rescale < landed - 1;
  endfunction

  // One K or V beat against memory, its pass and its fill
  function automatic void check_beat(input int half, input Pass pass, input logic [511:0] data, input logic [2:0] context_number,
                                     input logic [1:0] tile, input logic first, input logic last, input logic error);
    string name;
    int beat;
    Page page;
    longint landed;
    bit bounded;

    name = half ? "V" : "K";
    beat = pass.beats[half];
    page = pass.page;
    if (context_number !== 3'(pass.context_number) || tile !== 2'(pass.tile)) begin
      fail($sformatf("%s beat %0d of page %0d tile %0d tagged context %0d tile %0d, expected context %0d", name, beat, page.index,
                     pass.tile, context_number, tile, pass.context_number));
    end
    if (first !== (beat == 0) || last !== (beat == 31)) begin
      fail($sformatf("%s beat %0d of page %0d tile %0d has first %b last %b", name, beat, page.index, pass.tile, first, last));
    end
    if (data !== stream_beat(half ? page.v_block : page.k_block, beat)) begin
      fail($sformatf("%s beat %0d of page %0d tile %0d has wrong data", name, beat, page.index, pass.tile));
    end
    // The error bit covers the R beats landed when the beat was read: certain once the first bad
    // R beat is part of this beat or before it, impossible while that beat has not arrived
    if (page.error_beat[half] <= 2 * beat + 1 && error !== 1'b1) begin
      fail($sformatf("%s beat %0d of page %0d lacks the error of R beat %0d", name, beat, page.index, page.error_beat[half]));
    end
    if (page.error_beat[half] == 64 && error !== 1'b0) fail($sformatf("%s beat %0d of page %0d has error %b", name, beat, page.index, error));
    if (page.error_shown[half] && error !== 1'b1) begin
      fail($sformatf("%s beat %0d of page %0d tile %0d dropped the error bit that an earlier beat of the half carried", name, beat,
                     page.index, pass.tile));
    end
    if (error === 1'b1) page.error_shown[half] = 1'b1;
    if (page.first_read[half] < 0) page.first_read[half] = cycle;
    if ($isunknown(error)) fail($sformatf("%s beat %0d of page %0d has an unknown error bit", name, beat, page.index));

    // Ten-cycle bound where the beat waited on its data alone
    landed = page.landed[half][beat];
    bounded = landed >= 0 && waited_on_data(half, pass, beat, landed);
    if (landed < 0) begin
      fail($sformatf("%s beat %0d of page %0d sent before its R beats arrived", name, beat, page.index));
    end else if (bounded) begin
      fill_bounds_checked++;
      if (cycle - landed > 10) begin
        fail($sformatf("%s beat %0d of page %0d came %0d cycles after its R beat", name, beat, page.index, cycle - landed));
      end
    end
    // Arrival timed against a pass end. At full rate the watched pass sends beat 31 fifteen
    // cycles after beat 16, and a burst that starts ten cycles before that lands its first
    // stream beat just before the stream reads beat 31.
    if (page == watched_page && pass.tile == watched_tile && half == watched_half && beat == 16) begin
      release_cycle = cycle + 5 + longint'(align_offset);
      credit_cycle = cycle + 15 + longint'(credit_offset);
    end
    if (2 * page.index + half == aligned_burst && pass.tile == 0 && beat == 1 - half) begin
      if (bounded) arrival_delays = $sformatf("%s %0d", arrival_delays, cycle - landed);
      else arrival_delays = $sformatf("%s (%0d)", arrival_delays, cycle - landed);
    end
    pass.beats[half]++;
    pass.last_beat[half] = cycle;
    stream_last_beat[half] = cycle;
  endfunction

  // K stream
  function automatic void observe_k();
    Pass pass;

    if (k_valid !== 1'b1) return;
    k_beats_checked++;
    if (k_first === 1'b1) begin
      if (k_pass != null) begin
        fail($sformatf("K pass of page %0d tile %0d cut after %0d beats", k_pass.page.index, k_pass.tile, k_pass.beats[0]));
      end
      k_pass = null;
      if (next_k_page >= taken.size()) begin
        fail("K pass started with no page to read");
        return;
      end
      if (k_tile !== 2'(next_k_tile)) begin
        fail($sformatf("K pass of page %0d is tile %0d, expected tile %0d", next_k_page, k_tile, next_k_tile));
      end
      if (int'(k_context) != k_passes % contexts) begin
        fail($sformatf("K pass %0d after the core reset on context %0d, expected %0d", k_passes, k_context, k_passes % contexts));
      end
      k_passes++;
      if (int'(k_context) >= contexts) begin
        fail($sformatf("K pass on context %0d of %0d", k_context, contexts));
      end else if (held[k_context] != null) begin
        fail($sformatf("K pass of page %0d takes context %0d, still held by page %0d tile %0d (%0d of its V beats sent, %0d credited)",
                       next_k_page, k_context, held[k_context].page.index, held[k_context].tile, held[k_context].beats[1],
                       held[k_context].v_credited));
      end
      pass = new(taken[next_k_page], next_k_tile, int'(k_context));
      held[k_context] = pass;
      awaiting_return.push_back(pass);
      v_order.push_back(pass);
      k_pass = pass;
      next_k_tile++;
      if (next_k_tile == taken[next_k_page].tiles) begin
        next_k_tile = 0;
        next_k_page++;
      end
    end
    if (k_pass == null) begin
      fail("K beat outside a pass");
      return;
    end

    pass = k_pass;
    check_beat(0, k_pass, k_data, k_context, k_tile, k_first, k_last, k_error);
    if (k_pass.beats[0] == 32) k_pass = null;

    // Score engine: answer the pass S cycles after its last beat. Every few passes it answers
    // straight after the first beat instead, which the block takes for a pass that has started.
    if (k_first === 1'b1 && early_score_period > 0 && k_passes % early_score_period == 0) begin
      schedule_answer(pass, 2);
    end else if (k_last === 1'b1 && !pass.answered) begin
      schedule_answer(pass, (pass.page.score_latency >= 0) ? pass.page.score_latency : score_latency);
    end
  endfunction

  function automatic void schedule_answer(input Pass pass, input int latency);
    ScoreJob job;
    job = new();
    job.context_number = pass.context_number;
    job.tile = pass.tile;
    job.number = score_passes++;
    job.start = cycle + latency;
    score_jobs.push_back(job);
    pass.answered = 1'b1;
  endfunction

  // Score returns into the reference softmax
  function automatic void observe_score();
    Pass pass;
    RescaleRow expected;
    softmax_t result;
    int row;
    int index;

    if (!(score_valid && score_ready === 1'b1)) return;
    if (awaiting_return.size() == 0) begin
      expect_return_tag = 1'b1;
      return;
    end
    pass = awaiting_return[0];
    row = pass.returns;
    if (score_data[72:70] != 3'(pass.context_number) || score_data[69:68] != 2'(pass.tile) || score_data[67:64] != 4'(row)) begin
      expect_return_tag = 1'b1;
    end

    if (score_value_error(score_data[31:0], score_data[63:32])) expect_score_value = 1'b1;
    index = 16 * pass.tile + row;
    if (!pass.page.first_page && !state_known[index]) fail($sformatf("bench: state of tile %0d row %0d is unknown", pass.tile, row));
    result = softmax_update(pass.page.first_page, state_max[index], state_sum[index], score_data[31:0], score_data[63:32]);
    state_max[index] = result.max;
    state_sum[index] = result.sum;
    state_known[index] = 1'b1;

    expected = new();
    expected.pass = pass;
    expected.row = row;
    expected.data = {result.sum, result.b, result.a};
    expected.score_max = score_data[31:0];
    expected.score_sum = score_data[63:32];
    expected_rescale.push_back(expected);
    returns_applied++;
    pass.returns++;
    if (pass.returns == 16) void'(awaiting_return.pop_front());
  endfunction

  // V stream, after every rescale row of its pass
  function automatic void observe_v();
    Pass pass;

    if (v_valid !== 1'b1) return;
    v_beats_checked++;
    if (v_first === 1'b1) begin
      if (v_pass != null) begin
        fail($sformatf("V pass of page %0d tile %0d cut after %0d beats", v_pass.page.index, v_pass.tile, v_pass.beats[1]));
      end
      v_pass = null;
      if (v_order.size() == 0) begin
        fail("V pass with no K pass before it");
        return;
      end
      v_pass = v_order.pop_front();
      if (v_pass.rescales != 16) begin
        fail($sformatf("V pass of page %0d tile %0d began after %0d of its 16 rescale rows",
                       v_pass.page.index, v_pass.tile, v_pass.rescales));
      end
      if (v_pass.tile == v_pass.page.tiles - 1) v_pass.page.final_v_started = 1'b1;
    end
    if (v_pass == null) begin
      fail("V beat outside a pass");
      return;
    end

    pass = v_pass;
    check_beat(1, pass, v_data, v_context, v_tile, v_first, v_last, v_error);
    if (v_last_page !== pass.page.last_page) fail($sformatf("v_last_page %b on page %0d", v_last_page, pass.page.index));
    v_unconsumed.push_back(pass);
    v_unconsumed_beat.push_back(pass.beats[1] - 1);
    if (pass.beats[1] == 32) begin
      v_pass = null;
      if (pass.tile == pass.page.tiles - 1) begin
        retire_cycles.push_back(cycle);
        retired_count++;
        pages_retired++;
      end
    end
  endfunction

  // Rescale rows, in return order
  function automatic void observe_rescale();
    RescaleRow expected;

    if (rescale_valid !== 1'b1) return;
    if (expected_rescale.size() == 0) begin
      fail("rescale row with no return to answer");
      return;
    end
    expected = expected_rescale.pop_front();
    rescale_rows_checked++;
    if (rescale_context !== 3'(expected.pass.context_number) || rescale_tile !== 2'(expected.pass.tile) ||
        rescale_row !== 4'(expected.row)) begin
      fail($sformatf("rescale row tagged context %0d tile %0d row %0d, expected %0d %0d %0d", rescale_context, rescale_tile, rescale_row,
                     expected.pass.context_number, expected.pass.tile, expected.row));
    end
    if (rescale_data !== expected.data) begin
      fail($sformatf("rescale of page %0d tile %0d row %0d (t %h s %h, first page %b): a %h b %h l' %h, expected a %h b %h l' %h",
                     expected.pass.page.index, expected.pass.tile, expected.row, expected.score_max, expected.score_sum,
                     expected.pass.page.first_page, rescale_data[31:0], rescale_data[63:32], rescale_data[95:64],
                     expected.data[31:0], expected.data[63:32], expected.data[95:64]));
    end
    if (expected.pass.page.expected_row.exists(16 * expected.pass.tile + expected.row)) begin
      directed_rows_checked++;
      if (rescale_data !== expected.pass.page.expected_row[16 * expected.pass.tile + expected.row]) begin
        fail($sformatf("rescale of page %0d tile %0d row %0d: a %h b %h l' %h, the test expects a %h b %h l' %h", expected.pass.page.index,
                       expected.pass.tile, expected.row, rescale_data[31:0], rescale_data[63:32], rescale_data[95:64],
                       expected.pass.page.expected_row[16 * expected.pass.tile + expected.row][31:0],
                       expected.pass.page.expected_row[16 * expected.pass.tile + expected.row][63:32],
                       expected.pass.page.expected_row[16 * expected.pass.tile + expected.row][95:64]));
      end
    end
    if (case_rows.size() > 0) check_case_row(expected);
    expected.pass.rescales++;
    expected.pass.last_rescale = cycle;
  endfunction

  function automatic void check_case_row(input RescaleRow expected);
    case_row_t entry;
    entry = case_rows.pop_front();
    case_rows_checked++;
    if (expected.pass.page.index != int'(entry.page) || expected.pass.tile != int'(entry.tile) || expected.row != int'(entry.row)) begin
      fail($sformatf("rescale row of page %0d tile %0d row %0d where case line %0d expects page %0d tile %0d row %0d",
                     expected.pass.page.index, expected.pass.tile, expected.row, entry.line, entry.page, entry.tile, entry.row));
    end
    if (rescale_data !== entry.data) begin
      fail($sformatf("rescale of page %0d tile %0d row %0d (t %h s %h): a %h b %h l' %h, case line %0d expects a %h b %h l' %h",
                     expected.pass.page.index, expected.pass.tile, expected.row, expected.score_max, expected.score_sum,
                     rescale_data[31:0], rescale_data[63:32], rescale_data[95:64], entry.line, entry.data[31:0],
                     entry.data[63:32], entry.data[95:64]));
    end
  endfunction

  // A V credit returns the oldest beat at the value engine. The credit of a pass's last beat
  // frees its context.
  function automatic void consume_v_beat();
    Pass pass;
    int beat;
    if (v_unconsumed.size() == 0) begin
      fail("bench: V credit with no V beat at the value engine");
      return;
    end
    pass = v_unconsumed.pop_front();
    beat = v_unconsumed_beat.pop_front();
    pass.v_credited++;
    if (beat == 31) begin
      if (held[pass.context_number] == pass) held[pass.context_number] = null;
      context_released[pass.context_number] = cycle;
    end
  endfunction

  // Nothing accepted is left in the block or at an engine
  function automatic bit drained();
    return retired_count == taken.size() && read_queue.size() == 0 && k_outstanding == 0 && v_outstanding == 0 &&
           rescale_outstanding == 0;
  endfunction

  // The counters load from CREDITS only while the block is disabled and drained. That includes
  // the time in which a write that sets ENABLE is still on its way.
  function automatic void load_credits();
    if (enable_state == ENABLE_ON || !credits_pending || !drained()) return;
    k_limit = credits_register[7:0];
    v_limit = credits_register[15:8];
    rescale_limit = credits_register[23:16];
    credits_pending = 1'b0;
  endfunction

  // Credits at the ports
  function automatic void account_credits();
    if (k_valid === 1'b1) k_outstanding++;
    if (v_valid === 1'b1) v_outstanding++;
    if (rescale_valid === 1'b1) rescale_outstanding++;
    if (k_outstanding > k_limit) fail($sformatf("%0d K beats outstanding against %0d credits", k_outstanding, k_limit));
    if (v_outstanding > v_limit) fail($sformatf("%0d V beats outstanding against %0d credits", v_outstanding, v_limit));
    if (rescale_outstanding > rescale_limit) begin
      fail($sformatf("%0d rescale rows outstanding against %0d credits", rescale_outstanding, rescale_limit));
    end
    if (k_pass == null && held[k_passes % contexts] != null) begin
      if (held[k_passes % contexts].beats[1] == 32) credit_waits++;
    end
    if (k_credit) k_outstanding--;
    if (v_credit) begin
      v_outstanding--;
      consume_v_beat();
    end
    if (rescale_credit) rescale_outstanding--;
    load_credits();
    if (k_outstanding >= k_limit) starved[0] = cycle;
    if (v_outstanding >= v_limit) starved[1] = cycle;
    if (k_outstanding + 6 >= k_limit) pressed[0] = cycle;
    if (v_outstanding + 6 >= v_limit) pressed[1] = cycle;
  endfunction

  // Value engine and the buffers of both engines
  function automatic void drive_engines();
    bit k_stall;
    bit v_stall;
    bit rescale_stall;
    bit v_blocked;
    if (v_valid === 1'b1 && v_last === 1'b1 && v_last_stall > 0 && v_stalled_until <= cycle) v_stalled_until = cycle + v_last_stall;
    if (k_valid === 1'b1) k_buffer++;
    if (v_valid === 1'b1) v_buffer++;
    if (rescale_valid === 1'b1) rescale_buffer++;
    k_stall = engine_random.percent(k_stall_percent);
    v_stall = engine_random.percent(v_stall_percent);
    rescale_stall = engine_random.percent(rescale_stall_percent);
    if (k_buffer > 0 && !k_hold && !k_stall) begin
      k_buffer--;
      k_credit <= 1'b1;
    end else begin
      k_credit <= 1'b0;
    end
    v_blocked = (v_hold && v_hold_budget == 0 && cycle + 1 != credit_cycle) || cycle < v_stalled_until;
    if (v_buffer > 0 && !v_blocked && !v_stall) begin
      if (v_hold && v_hold_budget > 0) v_hold_budget--;
      v_buffer--;
      v_credit <= 1'b1;
    end else begin
      v_credit <= 1'b0;
    end
    if (rescale_buffer > 0 && !rescale_hold && !rescale_stall) begin
      rescale_buffer--;
      rescale_credit <= 1'b1;
    end else begin
      rescale_credit <= 1'b0;
    end
  endfunction

  // Row maximum and sum of one return
  function automatic void score_values(input int number, input int row, output logic [31:0] max, output logic [31:0] sum);
    logic [63:0] bits;
    int key;

    key = 16 * number + row;
    if (crafted_max.exists(key)) begin
      max = crafted_max[key];
      sum = crafted_sum[key];
      return;
    end
    bits = score_random.next();
    if (score_random.percent(mask_percent)) max = FP_MINUS_INFINITY;
    else if (score_random.percent(10)) max = 32'h4040_0000;
    else max = {bits[63], 8'(120 + score_random.below(14)), bits[22:0]};
    if (score_random.percent(5)) sum = {bits[62], 31'b0};
    else sum = {bits[61], 8'(100 + score_random.below(40)), bits[45:23]};
  endfunction

  function automatic void drive_score();
    ScoreJob job;
    logic [31:0] max;
    logic [31:0] sum;
    logic [2:0] tag_context;
    logic [1:0] tag_tile;
    logic [3:0] tag_row;
    logic [63:0] junk;
    int key;
    bit gap;

    if (score_valid && score_ready === 1'b1) begin
      if (!score_extra) begin
        score_row++;
        if (score_row == 16) begin
          void'(score_jobs.pop_front());
          score_row = 0;
        end
      end
    end
    if (score_valid && score_ready !== 1'b1) return;

    junk = score_random.next();
    score_extra = 1'b0;
    if (extra_return_request) begin
      extra_return_request = 1'b0;
      score_extra = 1'b1;
      score_valid <= 1'b1;
      score_data <= {junk[22:0], 3'd0, 2'd0, 4'd0, 32'h3f80_0000, 32'h3f80_0000};
      return;
    end

    job = null;
    if (score_jobs.size() > 0) begin
      gap = score_random.percent(score_gap_percent);
      if (cycle + 1 >= score_jobs[0].start && !gap) job = score_jobs[0];
    end
    if (job != null) begin
      score_values(job.number, score_row, max, sum);
      tag_context = 3'(job.context_number);
      tag_tile = 2'(job.tile);
      tag_row = 4'(score_row);
      key = 16 * job.number + score_row;
      if (corrupt_return.exists(key)) begin
        case (corrupt_return[key])
          1: tag_context = tag_context ^ 3'd1;
          2: tag_tile = tag_tile ^ 2'd1;
          default: tag_row = tag_row ^ 4'd5;
        endcase
      end
      score_valid <= 1'b1;
      score_data <= {junk[22:0], tag_context, tag_tile, tag_row, sum, max};
    end else begin
      score_valid <= 1'b0;
      score_data <= {junk[31:0], junk};
    end
  endfunction

  // One core clock of the outside world
  always @(posedge clk) begin
    cycle++;
    check_reset_outputs();
    if (rst_n !== 1'b1) begin
      reset_core_models();
    end else begin
      if (released_cycles < 1000000) released_cycles++;
      check_ready_outputs();
      observe_descriptor();
      observe_address();
      observe_read_data();
      observe_v();
      observe_k();
      observe_score();
      observe_rescale();
      account_credits();
      drive_descriptor();
      drive_address_ready();
      drive_read_data();
      drive_score();
      drive_engines();
    end
  end

  // APB master, clocked so that it drives and samples like the core-side models
  int apb_phase = 0;
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  int apb_completed = 0;

  always @(posedge pclk) begin
    case (apb_phase)
      0: begin
        if (apb_request) begin
          apb_request = 1'b0;
          apb_sel <= 1'b1;
          apb_enable <= 1'b0;
          apb_write <= apb_request_write;
          apb_addr <= apb_request_address;
          apb_wdata <= apb_request_data;
          apb_phase = 1;
        end
      end
      1: begin
        apb_enable <= 1'b1;
        apb_result_waits = 0;
        apb_phase = 2;
      end
      default: begin
        if (apb_ready === 1'b1 || apb_result_waits >= 400) begin
          apb_result_data = apb_rdata;
          apb_result_error = apb_slverr;
          if (apb_ready !== 1'b1) begin
            fail($sformatf("APB %s of %h never ended", apb_request_write ? "write" : "read", apb_request_address));
            apb_result_error = 1'b1;
          end
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          apb_write <= 1'b0;
          apb_wdata <= '0;
          apb_phase = 0;
          apb_completed++;
        end else begin
          apb_result_waits++;
        end
      end
    endcase
  end

  // Drop the access under way, as a master in reset would
  function automatic void apb_abort();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_phase = 0;
    apb_request = 1'b0;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output int waits);
    int done;
    done = apb_completed;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_completed != done);
    read_data = apb_result_data;
    slave_error = apb_result_error;
    waits = apb_result_waits;
    apb_accesses++;
  endtask

  // Register model of what the core should hold
  function automatic void note_write(input logic [11:0] address, input logic [31:0] value);
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        enable_state = value[0] ? ENABLE_ON : ENABLE_OFF;
        if (!value[0]) credits_pending = 1'b1;
        load_credits();
      end
      REG_STATUS: begin
        if (value[0]) expect_axi_resp = 1'b0;
        if (value[1]) expect_axi_stray = 1'b0;
        if (value[2]) expect_return_tag = 1'b0;
        if (value[3]) expect_score_value = 1'b0;
      end
      REG_CREDITS: begin
        credits_register = value[23:0];
        if (enable_state == ENABLE_OFF) credits_pending = 1'b1;
        load_credits();
      end
      REG_AXI_ATTR: attr_register = value[6:0];
      default: ;
    endcase
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    int waits;
    if ({address[11:2], 2'b00} == REG_CTRL) enable_state = ENABLE_CHANGING;
    apb_access(1'b1, address, value, unused, slave_error, waits);
    if (slave_error) fail($sformatf("APB write of %h to %h ended with an error", value, address));
    else note_write(address, value);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    int waits;
    apb_access(1'b0, address, '0, value, slave_error, waits);
    if (slave_error) fail($sformatf("APB read of %h ended with an error", address));
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  // Expected sticky bits and IDLE
  task automatic check_status(input bit idle, input string when);
    register_check(REG_STATUS, {23'b0, idle, 4'b0, expect_score_value, expect_return_tag, expect_axi_stray, expect_axi_resp},
                   32'h0000_010f, $sformatf("STATUS %s", when));
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_retired(input int count);
    longint progress;
    int seen;
    progress = cycle;
    seen = retired_count;
    while (retired_count < count) begin
      @(posedge clk);
      if (retired_count != seen) begin
        seen = retired_count;
        progress = cycle;
      end
      if (cycle - progress > 20000) begin
        fail($sformatf("no page retired for 20000 cycles, %0d of %0d retired", retired_count, count));
        finish_run();
      end
    end
  endtask

  // The null test stands alone because Verilator misjudged it inside the longer loop condition
  function automatic bit traffic_pending();
    if (schedule.size() > 0) return 1'b1;
    if (offered != null) return 1'b1;
    return !drained() || stray_pending > 0 || expected_rescale.size() > 0;
  endfunction

  // Every page given has left, every credit is back and nothing is pending
  task automatic wait_drained();
    longint start;
    start = cycle;
    while (traffic_pending()) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("traffic did not drain: %0d of %0d pages retired, %0d rescale rows and %0d bursts pending", retired_count,
                       taken.size(), expected_rescale.size(), read_queue.size()));
        finish_run();
      end
    end
    wait_cycles(40);
    if (awaiting_return.size() != 0 || v_order.size() != 0 || expected_rescale.size() != 0 || score_jobs.size() != 0) begin
      fail($sformatf("after the last page: %0d passes without returns, %0d V passes and %0d rescale rows still expected",
                     awaiting_return.size(), v_order.size(), expected_rescale.size()));
    end
    for (int c = 0; c < 8; c++) begin
      if (held[c] != null) fail($sformatf("context %0d still held after the last page", c));
    end
  endtask

  // One head: pages of one tile count, first and last flags at its ends
  function automatic void schedule_head(input int length, input int tiles);
    logic [63:0] bits;
    Page page;
    for (int i = 0; i < length; i++) begin
      bits = page_random.next();
      page = new();
      page.k_block = bits[28:0];
      page.v_block = bits[57:29];
      page.tiles = tiles;
      page.first_page = i == 0;
      page.last_page = i == length - 1;
      schedule.push_back(page);
    end
  endfunction

  function automatic void schedule_heads(input int pages, input int fewest_tiles, input int most_tiles, input int longest_head);
    int made;
    int tiles;
    int length;
    made = 0;
    while (made < pages) begin
      tiles = fewest_tiles + page_random.below(most_tiles - fewest_tiles + 1);
      length = 1 + page_random.below(longest_head);
      if (length > pages - made) length = pages - made;
      schedule_head(length, tiles);
      made += length;
    end
  endfunction

  // Bring-up from power-on
  task automatic bring_up();
    logic [31:0] value;
    #17.3 presetn = 1'b1;
    #9.1 rst_n = 1'b1;
    wait_cycles(8);
    register_read(REG_CONFIG, value);
    contexts = value[3:0];
    if (value[15:8] !== VERSION || contexts < 2 || contexts > 8) fail($sformatf("CONFIG reads %h", value));
    if (contexts < 2 || contexts > 8) contexts = 4;
  endtask

  task automatic enable();
    register_write(REG_CTRL, 32'h1);
  endtask

  // Average page time between two retirements
  function automatic real page_time(input int first, input int last);
    return real'(retire_cycles[last] - retire_cycles[first]) / real'(last - first);
  endfunction

  // End of every run: quiet ports and registers that agree
  task automatic finish_traffic();
    wait_drained();
    check_status(1'b1, "at the end");
    register_check(REG_QUEUE, 32'h0, 32'h0000_07ff, "QUEUE at the end");
    register_check(REG_RETIRED, 32'(retired_count), 32'hffff_ffff, "RETIRED at the end");
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test=%s pages=%0d k_beats=%0d v_beats=%0d returns=%0d rescale_rows=%0d r_beats=%0d %s", test_name,
             pages_retired, k_beats_checked, v_beats_checked, returns_applied, rescale_rows_checked, r_beats_accepted,
             $sformatf("fill_bounds=%0d apb=%0d vectors=%0d errors=%0d time=%0.0f ns", fill_bounds_checked, apb_accesses,
                       vectors_checked, error_count, $realtime));
    if (error_count != 0) $display("first failure: %s", first_error);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Softmax reference against the model's vectors
  task automatic check_vectors();
    int file;
    string line;
    logic [31:0] word [9];
    softmax_t result;

    file = $fopen("tests/cases/softmax_vectors.hex", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/softmax_vectors.hex");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() < 9 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                  word[8]) != 9) begin
        fail($sformatf("unparsed softmax vector: %s", line));
        continue;
      end
      vectors.push_back({word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7], word[8]});
      result = softmax_update(word[0][0], word[1], word[2], word[3], word[4]);
      if (result !== {word[5], word[6], word[7], word[8]}) begin
        fail($sformatf("reference update of m %h l %h t %h s %h first %0d gives %h %h %h %h, vector has %h %h %h %h", word[1], word[2],
                       word[3], word[4], word[0], result.max, result.sum, result.a, result.b, word[5], word[6], word[7], word[8]));
      end
      vectors_checked++;
    end
    $fclose(file);
    if (vectors_checked < 400) fail($sformatf("only %0d softmax vectors read", vectors_checked));
  endtask

  // Sustained workload of four tiles a page
  task automatic test_workload();
    real average;
    bring_up();
    enable();
    for (int head = 0; head < 8; head++) schedule_head(8, 4);
    wait_retired(64);
    average = page_time(8, 59);
    $display("FIGURE page_cycles %0.1f", average);
    if (average > 140.0) fail($sformatf("page time %0.1f cycles, over 140", average));
    finish_traffic();
  endtask

  // The same at a score latency beyond the interface bound. Unless given, the latency is chosen so
  // that 4H/CONTEXTS comes to about 150 cycles, clear of the fill port's 128. The value engine
  // here returns each V credit in the cycle after its beat, so C is 1 and H is 106 + S.
  task automatic test_slow_score();
    real average;
    real expected;
    bring_up();
    if (!$test$plusargs("score_latency")) score_latency = (150 * contexts + 3) / 4 - 106;
    enable();
    for (int head = 0; head < 5; head++) schedule_head(8, 4);
    wait_retired(40);
    average = page_time(8, 35);
    expected = 4.0 * real'(106 + score_latency) / real'(contexts);
    if (expected < 128.0) expected = 128.0;
    $display("page time %0.1f cycles at S = %0d with %0d contexts, 4H/CONTEXTS gives %0.1f", average, score_latency, contexts, expected);
    $display("FIGURE page_cycles_slow_score %0.1f", average);
    if (average < 0.92 * expected || average > 1.08 * expected) begin
      fail($sformatf("page time %0.1f is not within 8%% of %0.1f", average, expected));
    end
    finish_traffic();
  endtask

  // Back-pressure on every port
  task automatic test_backpressure();
    bring_up();
    register_write(REG_CREDITS, 32'h0002_0305);
    register_check(REG_CREDITS, 32'h0002_0305, 32'h00ff_ffff, "CREDITS before the enable");
    memory_latency = 30;
    ar_gap_percent = 40;
    r_gap_percent = 25;
    desc_gap_percent = 50;
    score_gap_percent = 30;
    k_stall_percent = 30;
    v_stall_percent = 40;
    rescale_stall_percent = 40;
    exokay_percent = 15;
    random_rid = 1'b1;
    enable();
    schedule_heads(20, 1, 4, 3);

    // Each port held in turn
    wait_retired(3);
    k_hold = 1'b1;
    wait_cycles(300);
    k_hold = 1'b0;
    wait_retired(5);
    v_hold = 1'b1;
    wait_cycles(300);
    v_hold = 1'b0;
    wait_retired(7);
    rescale_hold = 1'b1;
    wait_cycles(300);
    rescale_hold = 1'b0;
    wait_retired(9);
    ar_hold = 1'b1;
    wait_cycles(300);
    ar_hold = 1'b0;

    // A credit count written while enabled reaches the register only
    register_write(REG_CREDITS, 32'h0010_1010);
    wait_retired(20);
    finish_traffic();
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after a write while enabled");

    // One credit a port after a disable
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0001_0101);
    enable();
    schedule_heads(3, 1, 2, 2);
    wait_retired(23);
    finish_traffic();
  endtask

  // Tile counts changing from page to page
  task automatic test_tiles();
    int order [20] = '{4, 1, 4, 2, 3, 1, 1, 2, 4, 4, 3, 3, 2, 2, 1, 3, 4, 2, 1, 4};
    bring_up();
    desc_gap_percent = 20;
    r_pause_percent = 3;
    burst_pause_percent = 15;
    early_score_period = 5;
    enable();
    foreach (order[i]) schedule_head(1, order[i]);
    schedule_heads(20, 1, 4, 3);
    wait_retired(40);
    wait_drained();
    early_score_period = 0;
    test_arrivals();
    finish_traffic();
  endtask

  // Until the watched pass has sent beat 16
  task automatic wait_release();
    longint start;
    start = cycle;
    while (release_cycle == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("bench: the watched pass never reached beat 16");
        return;
      end
    end
  endtask

  // Bursts that arrive as a pass ends, so that the next pass starts on a page that has only just
  // landed. The ten-cycle bound must hold for its first beats. A few offsets around the planned
  // cycle cover a design that is a cycle early or late.
  task automatic test_arrivals();
    int first;
    r_pause_percent = 0;
    burst_pause_percent = 0;
    desc_gap_percent = 0;

    // V pass straight after V pass. The later page is answered at once, so that its V pass is
    // waiting for the stream with one beat landed.
    for (int offset = -1; offset <= 1; offset++) begin
      first = taken.size();
      schedule_head(1, 4);
      schedule_head(1, 1);
      schedule[1].score_latency = 2;
      watched_page = schedule[0];
      watched_tile = 3;
      watched_half = 1;
      aligned_burst = 2 * (first + 1) + 1;
      align_offset = offset;
      release_cycle = 0;
      wait_release();
      wait_drained();
    end

    // K pass waiting for a context. The value engine returns the credits of the first V pass
    // but that of its last beat, so every context is held, and that credit then frees the
    // context in the cycle after the last K pass ends. The new page's second beat also waits a
    // cycle at the banks behind that pass.
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0010_2010);
    enable();
    for (int offset = -1; offset <= 1; offset++) begin
      first = taken.size();
      v_hold = 1'b1;
      v_hold_budget = 31;
      schedule_head(3, 4);
      watched_page = schedule[1];
      watched_tile = 3;
      watched_half = 0;
      aligned_burst = 2 * (first + 2);
      align_offset = 0;
      credit_offset = offset - 6;
      release_cycle = 0;
      credit_cycle = 0;
      wait_release();
      wait_cycles(200);
      v_hold = 1'b0;
      wait_drained();
    end
    aligned_burst = -1;
    watched_page = null;
    $display("held bursts, V then K: first beats came%s cycles after their R beats (in parentheses where the stream was busy)",
             arrival_delays);
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0010_1010);
    enable();
  endtask

  // An APB access with a core reset pulse a given time after its setup edge
  real cut_access_ns = 0.0;

  task automatic cut_access(input bit write, input real delay, inout int cut);
    logic [31:0] value;
    bit slave_error;
    int waits;
    realtime reset_at;
    realtime ended_at;
    logic ready_at_reset;

    fork
      begin
        apb_access(write, REG_CREDITS, 32'h0007_0b0d, value, slave_error, waits);
        ended_at = $realtime;
      end
      begin
        wait (apb_phase == 1);
        #(delay) rst_n = 1'b0;
        reset_at = $realtime;
        ready_at_reset = apb_ready;
        #30.7 rst_n = 1'b1;
      end
    join
    if (ended_at > reset_at) begin
      cut++;
      if (ended_at - reset_at > cut_access_ns) cut_access_ns = ended_at - reset_at;
      if (!slave_error) begin
        fail($sformatf("APB %s cut by a core reset %0.1f ns into it ended without an error (apb_ready %b at the reset)",
                       write ? "write" : "read", delay, ready_at_reset));
      end
      if (!write && value !== 32'h0) fail($sformatf("APB read cut by a core reset returned %h", value));
    end
    wait_cycles(12);
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after an access cut by a core reset");
  endtask

  // Core reset in mid-traffic, APB during it and reset pulses during accesses
  task automatic test_core_reset();
    logic [31:0] value;
    bit slave_error;
    int waits;
    int cut;
    longint start;

    bring_up();
    memory_latency = 40;
    enable();
    schedule_heads(12, 4, 4, 4);
    wait_retired(3);
    start = cycle;
    forever begin
      @(posedge clk);
      if (read_queue.size() > 0) begin
        if (read_queue[0].beat > 0) break;
      end
      if (cycle - start > 5000) begin
        fail("bench: no read in flight to cut");
        break;
      end
    end

    // Core reset with reads outstanding
    strays_after_reset = 3;
    #0.31 rst_n = 1'b0;
    schedule.delete();
    offered = null;
    schedule_head(2, 4);
    schedule_heads(4, 1, 4, 2);
    repeat (4) @(posedge pclk);
    apb_access(1'b0, REG_CTRL, '0, value, slave_error, waits);
    if (!slave_error || value !== 32'h0 || waits != 1) begin
      fail($sformatf("CTRL read during a core reset: error %b data %h after %0d waits", slave_error, value, waits));
    end
    apb_access(1'b0, REG_CREDITS, '0, value, slave_error, waits);
    if (!slave_error || value !== 32'h0 || waits != 1) begin
      fail($sformatf("CREDITS read during a core reset: error %b data %h after %0d waits", slave_error, value, waits));
    end
    apb_access(1'b1, REG_CREDITS, 32'h0007_0707, value, slave_error, waits);
    if (!slave_error || waits != 1) fail($sformatf("CREDITS write during a core reset: error %b after %0d waits", slave_error, waits));
    apb_access(1'b1, REG_CTRL, 32'h1, value, slave_error, waits);
    if (!slave_error || waits != 1) fail($sformatf("CTRL write during a core reset: error %b after %0d waits", slave_error, waits));
    apb_access(1'b0, REG_STATUS, '0, value, slave_error, waits);
    if (!slave_error || value !== 32'h0) fail($sformatf("STATUS read during a core reset: error %b data %h", slave_error, value));
    apb_access(1'b0, 12'h01c, '0, value, slave_error, waits);
    if (!slave_error || value !== 32'h0) fail($sformatf("unlisted read during a core reset: error %b data %h", slave_error, value));
    apb_access(1'b0, REG_APB_STATUS, '0, value, slave_error, waits);
    if (slave_error || value[0] !== 1'b1) fail($sformatf("APB_STATUS during a core reset: error %b data %h", slave_error, value));
    #3.9 rst_n = 1'b1;

    // An access in the first pclk cycle after the reset ends, either side of the synchronizer
    apb_access(1'b0, REG_CTRL, '0, value, slave_error, waits);
    if (value !== 32'h0) fail($sformatf("CTRL read just after a core reset returned %h", value));
    wait_cycles(30);
    if (!reads_at_reset) fail("bench: no read was outstanding at the core reset");
    register_check(REG_APB_STATUS, 32'h0, 32'h1, "APB_STATUS after a core reset");
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after a core reset");
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after a core reset");
    register_check(REG_AXI_ATTR, 32'h3, 32'h7f, "AXI_ATTR after a core reset");
    register_check(REG_QUEUE, 32'h0, 32'h7ff, "QUEUE after a core reset");
    register_check(REG_RETIRED, 32'h0, 32'hffff_ffff, "RETIRED after a core reset");
    if (!expect_axi_stray) fail("bench: the stray R beats were not taken");
    check_status(1'b1, "after the stray R beats");
    wait_cycles(100);
    if (taken.size() != 0) fail("descriptor taken before the enable");
    register_write(REG_STATUS, 32'h2);
    check_status(1'b1, "after clearing AXI_STRAY");

    // Traffic after the reset is read from the right addresses
    enable();
    wait_retired(6);
    wait_drained();

    // Core reset pulses during APB writes and reads
    cut = 0;
    cut_access(1'b1, 1.3, cut);
    cut_access(1'b0, 1.3, cut);
    cut_access(1'b1, 11.7, cut);
    cut_access(1'b0, 11.7, cut);
    cut_access(1'b1, 23.9, cut);
    cut_access(1'b0, 23.9, cut);
    if (cut < 2) fail($sformatf("bench: only %0d APB accesses were cut by the reset pulses", cut));
    enable();
    schedule_heads(4, 2, 4, 2);
    wait_retired(4);
    finish_traffic();
  endtask

  // APB reset alone while the core streams
  task automatic test_apb_reset();
    logic [31:0] value;
    bit slave_error;
    int waits;
    int retired_before;

    bring_up();
    register_write(REG_CREDITS, 32'h000c_0e0d);
    register_write(REG_AXI_ATTR, 32'h25);
    enable();
    schedule_heads(30, 4, 4, 5);
    wait_retired(4);

    // An access cut by the APB reset
    fork
      apb_access(1'b0, REG_RETIRED, '0, value, slave_error, waits);
    join_none
    wait (apb_phase == 2);
    #2.9 presetn = 1'b0;
    apb_abort();
    disable fork;
    retired_before = retired_count;
    repeat (30) @(posedge pclk);
    if (retired_count < retired_before + 2) fail($sformatf("%0d pages retired during a 300 ns APB reset", retired_count - retired_before));
    #4.1 presetn = 1'b1;

    // Setup phase in the first pclk cycle after the reset
    apb_access(1'b0, REG_CREDITS, '0, value, slave_error, waits);
    if (slave_error || value[23:0] !== 24'h0c_0e0d) begin
      fail($sformatf("CREDITS read just after an APB reset: error %b data %h", slave_error, value));
    end
    register_check(REG_CTRL, 32'h1, 32'h1, "CTRL after an APB reset");
    register_check(REG_AXI_ATTR, 32'h25, 32'h7f, "AXI_ATTR after an APB reset");

    // Setup phase in the last cycle of the reset
    wait_retired(12);
    #1.7 presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #2.2;
    fork
      begin
        wait (apb_phase == 1);
        #3.3 presetn = 1'b1;
      end
    join_none
    apb_access(1'b0, REG_AXI_ATTR, '0, value, slave_error, waits);
    if (slave_error || value[6:0] !== 7'h25) begin
      fail($sformatf("access set up in the last cycle of an APB reset: error %b data %h after %0d waits", slave_error, value, waits));
    end
    if (presetn !== 1'b1) fail("bench: presetn still low after the access");

    wait_retired(30);
    finish_traffic();
  endtask

  // AXI error responses, wrong rlast, wrong tags and strays, each with its STATUS bit
  task automatic test_errors();
    int number;

    bring_up();
    exokay_percent = 20;
    random_rid = 1'b1;
    r_pause_percent = 2;
    enable();

    // SLVERR on a K burst, DECERR on a V burst
    burst_response[2 * 1] = 2;
    burst_response[2 * 2 + 1] = 3;
    schedule_heads(4, 2, 4, 2);
    wait_retired(4);
    wait_drained();
    check_status(1'b1, "after SLVERR on K and DECERR on V");
    register_write(REG_STATUS, 32'h1);
    check_status(1'b1, "after clearing AXI_RESP");

    // DECERR on a K burst, SLVERR on a V burst
    burst_response[2 * 5] = 3;
    burst_response[2 * 6 + 1] = 2;
    schedule_heads(4, 1, 4, 2);
    wait_retired(8);
    wait_drained();
    check_status(1'b1, "after DECERR on K and SLVERR on V");
    register_write(REG_STATUS, 32'h1);

    // axi_rlast early in one burst and missing in another
    burst_last_fault[2 * 9 + 1] = 1;
    burst_last_fault[2 * 10] = 2;
    schedule_heads(4, 1, 4, 2);
    wait_retired(12);
    wait_drained();
    check_status(1'b1, "after a wrong axi_rlast");
    register_write(REG_STATUS, 32'h2);

    // Returns with a wrong context, tile and row
    number = score_passes;
    corrupt_return[16 * (number + 1) + 4] = 1;
    corrupt_return[16 * (number + 3)] = 2;
    corrupt_return[16 * (number + 5) + 15] = 3;
    schedule_heads(4, 2, 4, 2);
    wait_retired(16);
    wait_drained();
    check_status(1'b1, "after returns with wrong tags");
    register_write(REG_STATUS, 32'h4);
    check_status(1'b1, "after clearing RETURN_TAG");

    // A stray R beat while idle
    stray_pending = 1;
    wait_cycles(30);
    check_status(1'b1, "after a stray R beat");
    register_write(REG_STATUS, 32'h0);
    check_status(1'b1, "after writing 0 to STATUS");
    register_write(REG_STATUS, 32'h2);

    // A return with no pass waiting
    extra_return_request = 1'b1;
    wait_cycles(30);
    check_status(1'b1, "after a return with no pass waiting");
    register_write(REG_STATUS, 32'h4);

    // Errors on a middle beat alone, which reach only the beats read after them
    burst_response[2 * 17] = 4 + 2;
    burst_response[2 * 18 + 1] = 4 + 3;
    schedule_heads(4, 1, 4, 2);
    wait_retired(20);
    finish_traffic();
  endtask

  typedef struct packed {
    logic [7:0] number;
    logic [7:0] row;
    logic [31:0] max;
    logic [31:0] sum;
  } crafted_t;

  function automatic void craft(input int number, input int row, input logic [31:0] max, input logic [31:0] sum);
    crafted_max[16 * number + row] = max;
    crafted_sum[16 * number + row] = sum;
  endfunction

  // Masked rows and the special cases of the update
  task automatic test_softmax();
    logic [31:0] m;
    logic [31:0] l;
    int replayed;
    int number;
    int heads;
    // Pass number, row, t and s. Head A has two tiles over three pages (passes 0 to 5, tile 0 in the
    // even ones) and head B four tiles over two pages (passes 6 to 13).
    crafted_t cases [47] = '{
      '{0, 0, 32'h4000_0000, 32'h3f80_0000},
      '{2, 0, 32'h4000_0000, 32'h4040_0000},
      '{4, 0, 32'h4020_0000, 32'h3f80_0000},
      '{0, 1, 32'h3f80_0000, 32'h3f80_0000},
      '{2, 1, 32'h4300_8000, 32'h3f80_0000},
      '{4, 1, 32'h4020_0000, 32'h3f80_0000},
      '{0, 2, 32'h0000_0000, 32'h4000_0000},
      '{2, 2, 32'hc2fc_0000, 32'h3f80_0000},
      '{4, 2, 32'h42fc_0000, 32'h0080_0000},
      '{0, 3, FP_MINUS_INFINITY, 32'h40a0_0000},
      '{2, 3, FP_MINUS_INFINITY, 32'h40e0_0000},
      '{4, 3, 32'h3f80_0000, 32'h4000_0000},
      '{0, 4, 32'h3f80_0000, 32'h3f80_0000},
      '{2, 4, 32'h3f80_0000, 32'h0000_0123},
      '{4, 4, 32'h0040_0000, 32'h3f80_0000},
      '{0, 5, 32'h3f80_0000, 32'h8040_0000},
      '{2, 5, 32'h3f80_0000, 32'hc000_0000},
      '{4, 5, 32'h3f80_0008, 32'h3f80_0000},
      '{0, 6, 32'h0000_0001, 32'h3f80_0000},
      '{2, 6, 32'h8000_0000, 32'h3f80_0000},
      '{4, 6, 32'h4040_0000, 32'h3f80_0000},
      '{0, 7, FP_MINUS_INFINITY, 32'h4000_0000},
      '{2, 7, 32'h4080_0000, 32'h4040_0000},
      '{4, 7, FP_MINUS_INFINITY, 32'h3f80_0000},
      '{0, 8, 32'h3f80_0000, 32'h7f00_0000},
      '{2, 8, 32'h3f80_0000, 32'h7f00_0000},
      '{4, 8, 32'h4349_0000, 32'h3f80_0000},
      '{0, 9, 32'hc2c8_0000, 32'h3f80_0000},
      '{2, 9, 32'h42c8_0000, 32'h3f80_0000},
      '{4, 9, 32'hc2c8_0000, 32'h3f80_0000},
      '{0, 10, 32'h7f7f_ffff, 32'h3f80_0000},
      '{2, 10, 32'hff7f_ffff, 32'h3f80_0000},
      '{4, 10, 32'h3f80_0000, 32'h3f80_0000},
      '{0, 11, 32'h3f80_0000, 32'h7f00_0000},
      '{2, 11, 32'h3f80_0000, 32'h7f00_0000},
      '{4, 11, 32'h3f00_0000, 32'h3f80_0000},
      '{0, 12, 32'h3f80_0000, 32'h7e80_0000},
      '{2, 12, 32'h3f80_0000, 32'h7e80_0000},
      '{4, 12, 32'h3f80_0000, 32'h7e80_0000},
      '{0, 13, 32'h3f80_0000, FP_INFINITY},
      '{2, 13, 32'h4000_0000, 32'h3f80_0000},
      '{4, 13, 32'h4348_0000, 32'h3f80_0000},
      '{3, 5, FP_MINUS_INFINITY, 32'h4080_0000},
      '{6, 0, FP_MINUS_INFINITY, 32'h4000_0000},
      '{10, 0, 32'h3f80_0000, 32'h4000_0000},
      '{10, 1, FP_MINUS_INFINITY, 32'h4000_0000},
      '{12, 15, FP_MINUS_INFINITY, 32'h4000_0000}
    };

    check_vectors();
    bring_up();
    mask_percent = 10;

    foreach (cases[i]) craft(cases[i].number, cases[i].row, cases[i].max, cases[i].sum);

    // Head C, one tile on one page, every row masked: pass 14
    for (int row = 0; row < 16; row++) craft(14, row, FP_MINUS_INFINITY, 32'h3f80_0000 + 32'(row << 20));

    // The model's vectors through the block: a first page loads m and l into a row, the next
    // page applies t and s. Passes 15 on, in heads of four tiles over two pages. A state that
    // only a t of NaN or plus infinity could load is left out.
    replayed = 0;
    foreach (vectors[i]) begin
      m = vectors[i][255:224];
      l = vectors[i][223:192];
      if (vectors[i][256] == 1'b0 && (m[30:23] != 8'hff || m == FP_MINUS_INFINITY) && (l[30:23] != 8'hff || l[22:0] == 0)) begin
        number = 15 + 8 * (replayed / 64) + (replayed / 16) % 4;
        craft(number, replayed % 16, vectors[i][255:224], vectors[i][223:192]);
        craft(number + 4, replayed % 16, vectors[i][191:160], vectors[i][159:128]);
        replayed++;
      end
    end
    heads = (replayed + 63) / 64;
    $display("%0d of %0d vectors replayed through the block", replayed, vectors.size());
    if (replayed < 400) fail($sformatf("only %0d vectors to replay", replayed));

    schedule_head(3, 2);
    schedule_head(2, 4);
    schedule_head(1, 1);
    for (int head = 0; head < heads; head++) schedule_head(2, 4);
    schedule_heads(6, 1, 4, 3);
    enable();
    wait_retired(12 + 2 * heads);
    finish_traffic();
  endtask

  // Registers, the enable and the page list
  task automatic test_registers();
    logic [31:0] value;
    bit slave_error;
    int waits;
    logic [11:0] unlisted [8] = '{12'h01c, 12'h020, 12'h0f8, 12'h100, 12'h104, 12'h108, 12'h800, 12'hffc};
    longint start;
    int k_beats_before;
    int full;
    int score_pass;

    bring_up();

    // Reset values
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after reset");
    check_status(1'b1, "after reset");
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after reset");
    register_check(REG_AXI_ATTR, 32'h3, 32'h7f, "AXI_ATTR after reset");
    register_check(REG_QUEUE, 32'h0, 32'h7ff, "QUEUE after reset");
    register_check(REG_RETIRED, 32'h0, 32'hffff_ffff, "RETIRED after reset");
    register_check(REG_CONFIG, {16'h0, VERSION, 4'h0, 4'(contexts)}, 32'h0000_ff0f, "CONFIG");
    register_check(REG_APB_STATUS, 32'h0, 32'h1, "APB_STATUS out of reset");
    register_check(12'h00b, 32'h0010_1010, 32'h00ff_ffff, "CREDITS at 00b");

    // Unlisted addresses fail and write nothing
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], '0, value, slave_error, waits);
      if (!slave_error || value !== 32'h0) fail($sformatf("read of unlisted %h: error %b data %h", unlisted[i], slave_error, value));
      apb_access(1'b1, unlisted[i], 32'hffff_ffff, value, slave_error, waits);
      if (!slave_error) fail($sformatf("write of unlisted %h ended without an error", unlisted[i]));
    end
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after unlisted writes");
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after unlisted writes");
    register_check(REG_AXI_ATTR, 32'h3, 32'h7f, "AXI_ATTR after unlisted writes");
    check_status(1'b1, "after unlisted writes");

    // Read and write
    register_write(REG_CREDITS, 32'hff0a_0b0c);
    register_check(REG_CREDITS, 32'h000a_0b0c, 32'h00ff_ffff, "CREDITS");
    register_write(REG_AXI_ATTR, 32'hffff_ffff);
    register_check(REG_AXI_ATTR, 32'h7f, 32'h7f, "AXI_ATTR all ones");
    register_write(REG_AXI_ATTR, 32'h5a);
    register_check(REG_AXI_ATTR, 32'h5a, 32'h7f, "AXI_ATTR");
    register_write(REG_CREDITS, 32'h0005_0604);

    // Read-only registers keep their values
    apb_access(1'b1, REG_QUEUE, 32'hffff_ffff, value, slave_error, waits);
    apb_access(1'b1, REG_RETIRED, 32'hffff_ffff, value, slave_error, waits);
    apb_access(1'b1, REG_CONFIG, 32'h0, value, slave_error, waits);
    apb_access(1'b1, REG_STATUS, 32'hffff_fef0, value, slave_error, waits);
    register_check(REG_QUEUE, 32'h0, 32'h7ff, "QUEUE after a write");
    register_check(REG_RETIRED, 32'h0, 32'hffff_ffff, "RETIRED after a write");
    register_check(REG_CONFIG, {16'h0, VERSION, 4'h0, 4'(contexts)}, 32'h0000_ff0f, "CONFIG after a write");
    check_status(1'b1, "after writing its read-only bits");

    // A disabled core takes no descriptor
    schedule_head(1, 1);
    wait_cycles(200);
    if (taken.size() != 0) fail("descriptor taken while disabled");

    // The page list fills with the address channel held
    burst_response[2 * 10] = 2;
    ar_hold = 1'b1;
    enable();
    for (int page = 0; page < 133; page++) schedule_head(1, 1);
    start = cycle;
    while (schedule.size() > 0 && cycle - start < 3000) @(posedge clk);
    wait_cycles(300);
    full = taken.size();
    register_read(REG_QUEUE, value);
    if (value[7:0] !== 8'd128 || value[10:8] < 3'd1 || value[10:8] > 3'd4 || full != 128 + int'(value[10:8])) begin
      fail($sformatf("QUEUE reads %h with %0d descriptors taken and the address channel held", value, full));
    end
    wait_cycles(200);
    if (taken.size() != full) fail("descriptor taken with the page list full");
    check_status(1'b0, "with the page list full");

    // CREDITS written while enabled leaves the counters alone
    register_write(REG_CREDITS, 32'h0010_1010);
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS written while enabled");
    ar_hold = 1'b0;
    wait_retired(12);
    check_status(1'b0, "after SLVERR with traffic running");
    register_check(REG_RETIRED, 32'(retired_count), 32'hffff_ffff, "RETIRED with traffic running");

    // Core reset with the list full
    #0.53 rst_n = 1'b0;
    schedule.delete();
    offered = null;
    repeat (4) @(posedge pclk);
    #1.1 rst_n = 1'b1;
    wait_cycles(20);
    register_check(REG_QUEUE, 32'h0, 32'h7ff, "QUEUE after a core reset");
    register_check(REG_RETIRED, 32'h0, 32'hffff_ffff, "RETIRED after a core reset");
    register_check(REG_AXI_ATTR, 32'h3, 32'h7f, "AXI_ATTR after a core reset");
    check_status(1'b1, "after a core reset");

    // Each sticky bit set by its own fault, then cleared by writing 1
    enable();
    stray_pending = 1;
    wait_cycles(20);
    extra_return_request = 1'b1;
    wait_cycles(20);
    burst_response[0] = 2;
    score_pass = score_passes;
    craft(score_pass, 7, FP_INFINITY, FP_ONE);
    schedule_head(1, 2);
    wait_retired(1);
    wait_drained();
    crafted_max.delete(16 * score_pass + 7);
    crafted_sum.delete(16 * score_pass + 7);
    if (!expect_score_value) fail("bench: the return with t = +inf did not reach the block");
    check_status(1'b1, "with every sticky bit set");
    register_write(REG_STATUS, 32'h0000_0100);
    check_status(1'b1, "after writing IDLE");
    register_write(REG_STATUS, 32'h2);
    check_status(1'b1, "after clearing AXI_STRAY");
    register_write(REG_STATUS, 32'hd);
    check_status(1'b1, "after clearing every bit");

    // A disable stops descriptors and reloads the credit counters
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0002_0301);
    schedule_head(1, 2);
    wait_cycles(150);
    if (taken.size() != 1) fail("descriptor taken after the disable");
    enable();
    wait_retired(2);
    wait_drained();

    // Zero K credits stop the K stream
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0010_1000);
    enable();
    k_beats_before = k_beats_checked;
    schedule_head(1, 1);
    wait_cycles(600);
    if (k_beats_checked != k_beats_before) fail("K beats sent with no K credit");
    check_status(1'b0, "with the K stream stopped");

    // A core reset recovers
    #0.29 rst_n = 1'b0;
    schedule.delete();
    offered = null;
    repeat (4) @(posedge pclk);
    #2.3 rst_n = 1'b1;
    wait_cycles(20);
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after a core reset");
    enable();
    schedule_heads(3, 1, 4, 2);
    wait_retired(3);
    finish_traffic();
  endtask

  // Second review: a row fully masked on a head's first page, after a head that left state in it.
  // Head A (one tile, one page) leaves m = 9 and l = 40 in tile 0 rows 3 to 5. Head B has two
  // tiles over three pages, passes number + 1 to number + 6 with tile 0 in the odd ones.
  task automatic review_masked_first_page();
    int number;
    int checked;
    Page head_b [3];

    number = score_passes;
    checked = directed_rows_checked;
    schedule_head(1, 1);
    schedule_head(3, 2);
    for (int page = 0; page < 3; page++) head_b[page] = schedule[1 + page];
    for (int row = 3; row <= 5; row++) craft(number, row, 32'h4110_0000, 32'h4220_0000);

    // First page of head B: every s of a masked row is ignored, NaN and infinity included
    craft(number + 1, 3, FP_MINUS_INFINITY, 32'h7fc0_0000);
    craft(number + 1, 4, FP_MINUS_INFINITY, 32'h4170_0000);
    craft(number + 1, 5, FP_MINUS_INFINITY, FP_INFINITY);
    craft(number + 2, 3, FP_MINUS_INFINITY, 32'hffff_ffff);
    head_b[0].expected_row[3] = {FP_ZERO, FP_ZERO, FP_ZERO};
    head_b[0].expected_row[4] = {FP_ZERO, FP_ZERO, FP_ZERO};
    head_b[0].expected_row[5] = {FP_ZERO, FP_ZERO, FP_ZERO};
    head_b[0].expected_row[16 + 3] = {FP_ZERO, FP_ZERO, FP_ZERO};

    // Second page: masked again keeps the empty row, a finite t starts it
    craft(number + 3, 3, FP_MINUS_INFINITY, 32'h4000_0000);
    craft(number + 3, 4, 32'h4000_0000, 32'h4040_0000);
    craft(number + 3, 5, FP_MINUS_INFINITY, FP_ONE);
    craft(number + 4, 3, 32'h3f00_0000, 32'h3fc0_0000);
    head_b[1].expected_row[3] = {FP_ZERO, FP_ZERO, FP_ONE};
    head_b[1].expected_row[4] = {32'h4040_0000, FP_ONE, FP_ZERO};
    head_b[1].expected_row[5] = {FP_ZERO, FP_ZERO, FP_ONE};
    head_b[1].expected_row[16 + 3] = {32'h3fc0_0000, FP_ONE, FP_ZERO};

    // Third page: rows started on the second page go on as usual
    craft(number + 5, 3, 32'h3fc0_0000, 32'h4020_0000);
    craft(number + 5, 4, 32'h4000_0000, FP_ONE);
    craft(number + 5, 5, FP_ONE, 32'h4000_0000);
    craft(number + 6, 3, 32'h3f00_0000, FP_ONE);
    head_b[2].expected_row[3] = {32'h4020_0000, FP_ONE, FP_ZERO};
    head_b[2].expected_row[4] = {32'h4080_0000, FP_ONE, FP_ONE};
    head_b[2].expected_row[5] = {32'h4000_0000, FP_ONE, FP_ZERO};
    head_b[2].expected_row[16 + 3] = {32'h4020_0000, FP_ONE, FP_ONE};

    wait_drained();
    if (directed_rows_checked - checked != 12) begin
      fail($sformatf("bench: %0d of the 12 directed rescale rows of the masked first page seen", directed_rows_checked - checked));
    end
  endtask

  // Second review: SLVERR on R beat 60 of a half while its first pass streams it. Four tiles
  // read the page, so the error must stay set into the three later passes. A V burst is delayed
  // so that the first V pass waits on its first beat.
  task automatic late_error_half(input int half, input int delay);
    Page page;
    int burst;
    string name;

    name = half ? "V" : "K";
    burst = bursts_requested + half;
    burst_response[burst] = 4 + 2;
    burst_error_at[burst] = 60;
    burst_delay[burst] = delay;
    schedule_head(1, 4);
    page = schedule[0];
    wait_drained();
    if (page.error_landed[half] < 0 || page.first_read[half] < 0 || page.first_read[half] > page.error_landed[half]) begin
      fail($sformatf("bench: the %s pass began at cycle %0d, not before its bad R beat landed at cycle %0d", name, page.first_read[half],
                     page.error_landed[half]));
    end
    if (!page.error_shown[half]) fail($sformatf("no %s beat of the page with a bad R beat carried the error bit", name));
  endtask

  task automatic review_late_error();
    late_error_half(0, 0);
    late_error_half(1, 400);
    check_status(1'b1, "after the late SLVERR");
    register_write(REG_STATUS, 32'h1);
  endtask

  // Second review: a value engine that keeps each pass's scores under its context and stalls for
  // 300 cycles at the end of every V pass, with up to 16 V beats held. A K pass must not take a
  // context while a V beat of its previous pass waits for its credit.
  task automatic review_slow_value_engine();
    int waits;
    waits = credit_waits;
    v_last_stall = 300;
    schedule_heads(5, 4, 4, 5);
    wait_drained();
    v_last_stall = 0;
    $display("slow value engine: %0d cycles in which the next K pass waited on the V credits of its context alone",
             credit_waits - waits);
    if (credit_waits - waits < 100) fail($sformatf("bench: the next K pass waited on V credits alone for %0d cycles only",
                                                   credit_waits - waits));
  endtask

  // Until every accepted page has retired
  task automatic wait_all_retired(input string when);
    longint start;
    start = cycle;
    while (retired_count < taken.size()) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("accepted pages did not retire %s: %0d of %0d", when, retired_count, taken.size()));
        finish_run();
      end
    end
  endtask

  // Until nothing is in the block or at an engine
  task automatic wait_quiet(input string when);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("block did not drain %s", when));
        finish_run();
      end
    end
    wait_cycles(20);
  endtask

  // Until the K credit count is down to 0
  task automatic wait_k_starved();
    longint start;
    start = cycle;
    while (k_outstanding < k_limit) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("bench: the K credit count never reached 0");
        return;
      end
    end
    wait_cycles(20);
  endtask

  // The last pass of a page has sent a rescale row
  function automatic bit last_pass_rescaling(input Page last);
    Pass pass;
    if (v_order.size() == 0) return 1'b0;
    pass = v_order[v_order.size() - 1];
    return pass.page == last && pass.tile == last.tiles - 1 && pass.rescales >= 1;
  endfunction

  // The last V pass of a page has sent a given number of beats
  function automatic bit last_v_pass_at(input Page last, input int beats);
    if (v_pass == null) return 1'b0;
    return v_pass.page == last && v_pass.tile == last.tiles - 1 && v_pass.beats[1] >= beats;
  endfunction

  // Until the last pass of a page has sent a rescale row, or V beat 20
  task automatic wait_last_pass(input Page last, input bit v_beats);
    longint start;
    start = cycle;
    while (!(v_beats ? last_v_pass_at(last, 20) : last_pass_rescaling(last))) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("bench: the last pass of the page never got that far");
        return;
      end
    end
  endtask

  // Second review: CTRL.ENABLE cleared and set again during traffic with the engines stalled
  task automatic review_enable_toggle();
    int accepted;
    Page last;
    logic [31:0] value;

    // Disabled with the K credit count at 0: the accepted pages drain, no descriptor is taken
    k_hold = 1'b1;
    schedule_heads(6, 4, 4, 3);
    wait_k_starved();
    check_status(1'b0, "with the K stream stopped");
    register_write(REG_CTRL, 32'h0);
    accepted = taken.size();
    schedule_heads(3, 1, 2, 1);
    wait_cycles(300);
    k_hold = 1'b0;

    // V and rescale credits of the last pass held: every page retires, the block is not idle
    last = taken[accepted - 1];
    wait_last_pass(last, 1'b0);
    rescale_hold = 1'b1;
    wait_last_pass(last, 1'b1);
    v_hold = 1'b1;
    wait_all_retired("while disabled");
    if (taken.size() != accepted) fail($sformatf("%0d descriptors taken while CTRL.ENABLE was 0", taken.size() - accepted));
    wait_cycles(50);
    if (v_outstanding == 0 || rescale_outstanding == 0) fail("bench: no V or rescale credit held at the end of the drain");
    register_check(REG_QUEUE, 32'h0, 32'h0000_07ff, "QUEUE with the pages retired and credits held");
    register_check(REG_RETIRED, 32'(retired_count), 32'hffff_ffff, "RETIRED after the drain while disabled");
    check_status(1'b0, "with V and rescale credits held");

    // A count written now must wait for the drain to load
    register_write(REG_CREDITS, 32'h0003_0405);
    rescale_hold = 1'b0;
    wait_cycles(50);
    check_status(1'b0, "with V credits held");
    v_hold = 1'b0;
    wait_quiet("after the credits came back");
    check_status(1'b1, "once every credit is back");
    if (k_limit != 5 || v_limit != 4 || rescale_limit != 3) fail("bench: the new credit counts were not loaded");

    // Enabled again at the new counts: the waiting descriptors and more traffic
    enable();
    schedule_heads(4, 1, 4, 2);
    wait_drained();

    // Disabled and enabled again before the drain ends, which keeps the counters as they are
    k_hold = 1'b1;
    schedule_heads(4, 2, 4, 2);
    wait_k_starved();
    register_write(REG_CTRL, 32'h0);
    register_write(REG_CREDITS, 32'h0010_1010);
    register_read(REG_STATUS, value);
    if (value[8] !== 1'b0) fail("STATUS.IDLE is 1 with K beats outstanding");
    enable();
    wait_cycles(300);
    k_hold = 1'b0;
    wait_drained();
    if (k_limit != 5) fail("bench: the counters were loaded without a drain");

    // Back to the default counts through a proper drain
    register_write(REG_CTRL, 32'h0);
    wait_quiet("before the default counts");
    check_status(1'b1, "before the default counts");
    enable();
    if (k_limit != 16 || v_limit != 16 || rescale_limit != 16) fail("bench: the default credit counts were not loaded");
    schedule_heads(4, 1, 4, 2);
    wait_drained();
  endtask

  // A core reset of six clk cycles, placed between two pclk edges a given number of edges after the
  // setup edge, while the access waits on the core
  task automatic short_cut_access(input bit write, input int edges, inout int cut);
    logic [31:0] value;
    bit slave_error;
    int waits;
    realtime reset_at;
    realtime ended_at;

    reset_at = 0;
    fork
      begin
        apb_access(write, REG_CREDITS, 32'h0007_0b0d, value, slave_error, waits);
        ended_at = $realtime;
      end
      begin
        wait (apb_phase == 1);
        repeat (edges) @(posedge pclk);
        #1.5;
        if (apb_phase != 0 && apb_ready !== 1'b1) begin
          rst_n = 1'b0;
          reset_at = $realtime;
          repeat (6) @(posedge clk);
          #0.2 rst_n = 1'b1;
        end
      end
    join
    // An access that the core acknowledged before the reset may end with that response, when the
    // acknowledge reached pclk and the reset did not. The acknowledge needs two pclk edges to get
    // there, so a reset in the first two edges after the setup edge must give the error.
    if (reset_at > 0) begin
      cut++;
      if (slave_error ? value !== 32'h0 : edges < 2 || (!write && value !== 32'h0010_1010)) begin
        fail($sformatf("APB %s cut by a six-cycle core reset %0d pclk edges after its setup edge: error %b data %h",
                       write ? "write" : "read", edges, slave_error, value));
      end
      if (ended_at - reset_at > 200.0) begin
        fail($sformatf("APB %s cut by a six-cycle core reset ended %0.1f ns after it, over 20 pclk cycles", write ? "write" : "read",
                       ended_at - reset_at));
      end
    end
    wait_cycles(12);
    register_check(REG_CREDITS, 32'h0010_1010, 32'h00ff_ffff, "CREDITS after an access cut by a six-cycle core reset");
    register_write(REG_AXI_ATTR, 32'h25);
    register_check(REG_AXI_ATTR, 32'h25, 32'h7f, "AXI_ATTR written after a six-cycle core reset");
    register_write(REG_AXI_ATTR, 32'h3);
  endtask

  // Second review: core resets shorter than a pclk period during APB accesses, and long ones
  task automatic review_short_reset();
    int cut;
    cut = 0;
    for (int edges = 0; edges < 4; edges++) begin
      short_cut_access(1'b0, edges, cut);
      short_cut_access(1'b1, edges, cut);
    end
    if (cut < 2) fail($sformatf("bench: only %0d APB accesses were cut by the six-cycle resets", cut));

    cut = 0;
    cut_access(1'b1, 11.7, cut);
    cut_access(1'b0, 11.7, cut);
    cut_access(1'b0, 23.9, cut);
    if (cut < 2) fail($sformatf("bench: only %0d APB accesses were cut by the long resets", cut));
    if (cut_access_ns > 200.0) fail($sformatf("APB access cut by a long core reset ended %0.1f ns after it", cut_access_ns));
  endtask

  // The five cases of the second plan review, or the one that +case= selects
  task automatic test_review();
    int selected;
    int errors;
    int order [5] = '{1, 5, 4, 3, 2};

    // Random rows are never masked here, so that only case 1 meets the first-page rule
    selected = 0;
    void'($value$plusargs("case=%d", selected));
    mask_percent = 0;
    bring_up();
    enable();
    schedule_heads(4, 1, 4, 2);
    wait_drained();
    foreach (order[i]) begin
      if (selected != 0 && selected != order[i]) continue;
      errors = error_count;
      $display("review case %0d at cycle %0d", order[i], cycle);
      case (order[i])
        1: review_masked_first_page();
        2: review_short_reset();
        3: review_enable_toggle();
        4: review_slow_value_engine();
        default: review_late_error();
      endcase
      $display("review case %0d: %0d errors", order[i], error_count - errors);
    end
    enable();
    schedule_heads(4, 1, 4, 2);
    wait_drained();
    finish_traffic();
  endtask

  // Pages and returns of a case file, the returns crafted for the passes that the pages will
  // make, and the rescale rows that they must give. The pages must be the next ones taken.
  task automatic load_score_case(input string path);
    int file;
    string line;
    int line_number;
    int number;
    logic [31:0] word [12];
    logic [63:0] bits;
    Page page;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    case_pages.delete();
    number = score_passes;
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (line.len() < 9 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5], word[6],
                  word[7], word[8], word[9], word[10], word[11]) != 12) begin
        fail($sformatf("unparsed line %0d of %s: %s", line_number, path, line));
        continue;
      end
      if (int'(word[0]) == case_pages.size()) begin
        if (case_pages.size() > 0) number += case_pages[case_pages.size() - 1].tiles;
        bits = page_random.next();
        page = new();
        page.k_block = bits[28:0];
        page.v_block = bits[57:29];
        page.tiles = int'(word[3]);
        page.first_page = word[1][0];
        page.last_page = word[2][0];
        case_pages.push_back(page);
      end else if (int'(word[0]) != case_pages.size() - 1) begin
        fail($sformatf("line %0d of %s is on page %0d after page %0d", line_number, path, word[0], case_pages.size() - 1));
        continue;
      end
      if (score_value_error(word[6], word[7]) != word[8][0]) begin
        fail($sformatf("line %0d of %s: the bench takes t %h s %h as %s the contract", line_number, path, word[6], word[7],
                       word[8][0] ? "inside" : "outside"));
      end
      craft(number + int'(word[4]), int'(word[5]), word[6], word[7]);
      case_rows.push_back('{line: 16'(line_number), page: 16'(taken.size()) + word[0][15:0], tile: word[4][1:0],
                            row: word[5][3:0], data: {word[11], word[10], word[9]}});
    end
    $fclose(file);
  endtask

  // Returns with t NaN or plus infinity, or s NaN, from the model's case, and STATUS.SCORE_VALUE
  // beside the other sticky bits
  task automatic test_score_value();
    int loaded;
    int number;

    bring_up();
    register_check(REG_CONFIG, {16'h0, VERSION, 4'h0, 4'(contexts)}, 32'h0000_ff0f, "CONFIG");
    register_check(REG_STATUS, 32'h0000_0100, 32'hffff_ffff, "STATUS after reset");
    enable();

    // Ordinary traffic leaves SCORE_VALUE clear
    schedule_heads(6, 1, 4, 3);
    wait_drained();
    check_status(1'b1, "after ordinary traffic");

    // The other sticky bits, each by its own fault: a stray R beat, a return with no pass
    // waiting and SLVERR on the K burst of head A
    stray_pending = 1;
    wait_cycles(30);
    extra_return_request = 1'b1;
    wait_cycles(30);
    burst_response[bursts_requested] = 2;

    load_score_case("tests/cases/score_values.hex");
    loaded = case_rows.size();
    if (case_pages.size() != 5 || loaded != 160) begin
      fail($sformatf("bench: the case holds %0d pages and %0d returns, expected 5 and 160", case_pages.size(), loaded));
    end

    // Head A: t at minus infinity and s at plus infinity leave SCORE_VALUE clear
    schedule.push_back(case_pages[0]);
    wait_drained();
    if (!(expect_axi_resp && expect_axi_stray && expect_return_tag) || expect_score_value) begin
      fail("bench: the sticky bits before head B are not as planned");
    end
    check_status(1'b1, "after head A");
    register_check(REG_STATUS, 32'h0000_0107, 32'hffff_ffff, "STATUS after head A");

    // Head B, with each kind on a first and on a later page
    for (int index = 1; index < case_pages.size(); index++) schedule.push_back(case_pages[index]);
    wait_drained();
    if (case_rows.size() != 0 || case_rows_checked != loaded) begin
      fail($sformatf("%0d of the %0d rescale rows of the case seen", case_rows_checked, loaded));
    end
    $display("score-value case: %0d rescale rows checked against the file", case_rows_checked);
    check_status(1'b1, "after head B");
    register_check(REG_STATUS, 32'h0000_010f, 32'hffff_ffff, "STATUS after head B");

    // SCORE_VALUE clears alone, and the other bits after it
    register_write(REG_STATUS, 32'h8);
    register_check(REG_STATUS, 32'h0000_0107, 32'hffff_ffff, "STATUS after writing 1 to SCORE_VALUE");
    register_write(REG_STATUS, 32'h7);
    register_check(REG_STATUS, 32'h0000_0100, 32'hffff_ffff, "STATUS after writing 1 to the other sticky bits");

    // Set again alone, it stays when the other bits are cleared
    number = score_passes;
    craft(number, 9, 32'hffff_0001, FP_ONE);
    schedule_head(1, 1);
    wait_drained();
    register_check(REG_STATUS, 32'h0000_0108, 32'hffff_ffff, "STATUS with SCORE_VALUE set alone");
    register_write(REG_STATUS, 32'h7);
    register_check(REG_STATUS, 32'h0000_0108, 32'hffff_ffff, "STATUS after writing 1 to the other sticky bits");
    register_write(REG_STATUS, 32'h8);
    check_status(1'b1, "after clearing SCORE_VALUE again");

    // Ordinary traffic goes on in every row
    schedule_heads(4, 1, 4, 2);
    finish_traffic();
  endtask

  // Main sequence
  initial begin
    page_random.state = 64'(seed) * 64'd1000 + 64'd1;
    desc_random.state = 64'(seed) * 64'd1000 + 64'd2;
    axi_random.state = 64'(seed) * 64'd1000 + 64'd3;
    score_random.state = 64'(seed) * 64'd1000 + 64'd4;
    engine_random.state = 64'(seed) * 64'd1000 + 64'd5;
    for (int row = 0; row < 64; row++) begin
      state_max[row] = FP_ZERO;
      state_sum[row] = FP_ZERO;
      state_known[row] = 1'b0;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("kvb_tb: test %s, seed %0d, score latency %0d, clk period %0.3f ns", test_name, seed, score_latency, period_ns);

    case (test_name)
      "workload": test_workload();
      "slow_score": test_slow_score();
      "backpressure": test_backpressure();
      "tiles": test_tiles();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "errors": test_errors();
      "softmax": test_softmax();
      "registers": test_registers();
      "review": test_review();
      "score_value": test_score_value();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #150us;
    fail("watchdog: the run took over 150 us");
    finish_run();
  end

endmodule
