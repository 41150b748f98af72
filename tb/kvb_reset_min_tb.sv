`timescale 1ns/1ps

// Directed testbench of kvb for resets that exactly two edges sample, in mid-traffic
module kvb_reset_min_tb;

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

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CREDITS = 12'h008;
  localparam logic [11:0] REG_QUEUE = 12'h010;
  localparam logic [11:0] REG_RETIRED = 12'h014;
  localparam logic [11:0] REG_CONFIG = 12'h018;
  localparam logic [31:0] CREDITS_RESET = 32'h0010_1010;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;

  // Timing of the models
  localparam real PCLK_PERIOD = 10.0;
  localparam real PRESET_WIDTH = 2.15;
  localparam int MEMORY_LATENCY = 12;
  localparam int SCORE_LATENCY = 10;
  localparam int APB_TIMEOUT = 400;
  localparam int PASS_LIMIT = 1024;
  localparam int PAGE_LIMIT = 256;
  localparam int FEED_LIMIT = 192;

  // Core trials: cycles after the first V pass, what must be running at the edge before the
  // reset (0 K beat, 1 V beat, 2 AR waiting, 3 rescale row), and where rst_n falls and how long
  // it stays low, in clk periods. Every fall plus width lies between 2.05 and 2.9.
  localparam int CORE_TRIALS = 6;
  localparam int CORE_DELAY [CORE_TRIALS] = '{0, 37, 11, 59, 23, 5};
  localparam int CORE_WANT [CORE_TRIALS] = '{0, 1, 2, 3, 0, 1};
  localparam real CORE_FALL [CORE_TRIALS] = '{0.10, 0.35, 0.55, 0.80, 0.65, 0.25};
  localparam real CORE_WIDTH [CORE_TRIALS] = '{2.20, 2.05, 2.30, 2.05, 2.15, 2.60};

  // APB trials: where presetn falls after the edge that starts the CREDITS access phase, in pclk
  // periods, and the edge of the reset (1 or 2) at which the CONFIG read is set up. The fraction of
  // each fall stays below 0.85, so a 2.15-period pulse is sampled by exactly two edges.
  localparam int APB_TRIALS = 10;
  localparam real APB_FALL [APB_TRIALS] = '{0.15, 0.60, 1.05, 1.45, 2.15, 2.35, 2.50, 2.80, 3.25, 3.60};
  localparam int APB_SETUP [APB_TRIALS] = '{1, 2, 1, 2, 1, 2, 1, 1, 1, 2};

  // Run settings
  string part = "";
  int clock_ps = 937;

  function automatic int period_ps();
    real period_ns;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  // Reporting
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";
  bit watching = 1'b0;
  int core_trials_run = 0;
  int apb_trials_run = 0;

  function automatic void fail(input string message);
    string line;
    error_count++;
    line = $sformatf("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count == 1) first_error = line;
    if (error_count <= 30) $display("%s", line);
  endfunction

  // Outputs as the peers see them at each rising edge
  // The clock processes take them just before they raise the clock, so a gate-level run with
  // zero-delay cells gives the same values as the RTL.
  logic         seen_rst_n = 1'b0;
  logic         seen_desc_valid = 1'b0;
  logic         seen_desc_ready = 1'b0;
  logic         seen_arvalid = 1'b0;
  logic [39:0]  seen_araddr = '0;
  logic [7:0]   seen_arlen = '0;
  logic [2:0]   seen_arsize = '0;
  logic [1:0]   seen_arburst = '0;
  logic         seen_rready = 1'b0;
  logic         seen_k_valid = 1'b0;
  logic [511:0] seen_k_data = '0;
  logic [2:0]   seen_k_context = '0;
  logic [1:0]   seen_k_tile = '0;
  logic         seen_k_first = 1'b0;
  logic         seen_k_last = 1'b0;
  logic         seen_k_error = 1'b0;
  logic         seen_v_valid = 1'b0;
  logic [511:0] seen_v_data = '0;
  logic [2:0]   seen_v_context = '0;
  logic [1:0]   seen_v_tile = '0;
  logic         seen_v_first = 1'b0;
  logic         seen_v_last = 1'b0;
  logic         seen_v_last_page = 1'b0;
  logic         seen_v_error = 1'b0;
  logic         seen_rescale_valid = 1'b0;
  logic [2:0]   seen_rescale_context = '0;
  logic [1:0]   seen_rescale_tile = '0;
  logic [3:0]   seen_rescale_row = '0;
  logic [95:0]  seen_rescale_data = '0;
  logic         seen_score_ready = 1'b0;
  logic         seen_presetn = 1'b0;
  logic         seen_apb_ready = 1'b0;
  logic [31:0]  seen_apb_rdata = '0;
  logic         seen_apb_slverr = 1'b0;

  function automatic void sample_core();
    seen_rst_n = rst_n;
    seen_desc_valid = desc_valid;
    seen_desc_ready = desc_ready;
    seen_arvalid = axi_arvalid;
    seen_araddr = axi_araddr;
    seen_arlen = axi_arlen;
    seen_arsize = axi_arsize;
    seen_arburst = axi_arburst;
    seen_rready = axi_rready;
    seen_k_valid = k_valid;
    seen_k_data = k_data;
    seen_k_context = k_context;
    seen_k_tile = k_tile;
    seen_k_first = k_first;
    seen_k_last = k_last;
    seen_k_error = k_error;
    seen_v_valid = v_valid;
    seen_v_data = v_data;
    seen_v_context = v_context;
    seen_v_tile = v_tile;
    seen_v_first = v_first;
    seen_v_last = v_last;
    seen_v_last_page = v_last_page;
    seen_v_error = v_error;
    seen_rescale_valid = rescale_valid;
    seen_rescale_context = rescale_context;
    seen_rescale_tile = rescale_tile;
    seen_rescale_row = rescale_row;
    seen_rescale_data = rescale_data;
    seen_score_ready = score_ready;
  endfunction

  function automatic void sample_apb();
    seen_presetn = presetn;
    seen_apb_ready = apb_ready;
    seen_apb_rdata = apb_rdata;
    seen_apb_slverr = apb_slverr;
  endfunction

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    clock_ps = period_ps();
    high_ns = real'(clock_ps / 2) / 1000.0;
    low_ns = real'(clock_ps - clock_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      sample_core();
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      sample_apb();
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Stimulus patterns
  logic [63:0] page_state = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] traffic_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] shuffle(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function automatic bit traffic_percent(input int percent);
    traffic_state = shuffle(traffic_state);
    return traffic_state % 100 < 64'(percent);
  endfunction

  // Memory contents, a function of the byte address
  function automatic logic [255:0] memory_beat(input logic [39:0] address);
    logic [255:0] data;
    logic [31:0] base;
    base = address[36:5] * 32'h9e37_79b1 ^ {address[39:37], 29'h0};
    for (int word = 0; word < 8; word++) data[32 * word +: 32] = base ^ (32'(word) * 32'h7f4a_7c15);
    return data;
  endfunction

  function automatic logic [511:0] stream_beat(input logic [28:0] block, input int beat);
    logic [39:0] address;
    address = {block, 11'b0} + 40'(64 * beat);
    return {memory_beat(address + 40'd32), memory_beat(address)};
  endfunction

  // Pages: one-page heads, so that every rescale row takes rule 2 (a = 0, b = 1, l' = s)
  typedef struct packed {
    logic [28:0] k_block;
    logic [28:0] v_block;
    logic [2:0]  tiles;
  } page_t;

  function automatic page_t new_page();
    logic [63:0] bits;
    page_t page;
    page_state = shuffle(page_state);
    bits = page_state;
    page.k_block = bits[28:0];
    page.v_block = bits[57:29];
    page.tiles = 3'(1 + bits[63:62]);
    return page;
  endfunction

  function automatic logic [63:0] descriptor(input page_t page);
    return {2'b00, 1'b1, 1'b1, 2'(page.tiles - 3'd1), page.v_block, page.k_block};
  endfunction

  // Scheduler
  page_t schedule [$];
  page_t offered = '0;
  bit offered_valid = 1'b0;
  bit feeding = 1'b0;
  bit enable_requested = 1'b0;

  // Everything below counts from the last core reset
  page_t taken [PAGE_LIMIT];
  int taken_count = 0;
  int bursts_issued = 0;
  int bursts_done = 0;
  longint read_ready [$];
  int read_beat = 0;
  bit ar_waiting = 1'b0;
  logic [39:0] ar_held = '0;

  int pass_page [PASS_LIMIT];
  int pass_tile [PASS_LIMIT];
  int pass_context [PASS_LIMIT];
  int pass_rows [PASS_LIMIT];
  longint pass_answer [PASS_LIMIT];
  int k_passes = 0;
  int k_beat = -1;
  int k_next_page = 0;
  int k_next_tile = 0;
  int k_done = 0;
  int v_passes = 0;
  int v_beat = -1;
  int v_done = 0;
  int score_pass = 0;
  int score_row = 0;
  int rescale_pass [$];
  int rescale_row_expected [$];
  logic [31:0] rescale_sum [$];
  int k_owed = 0;
  int v_owed = 0;
  int rescale_owed = 0;
  int contexts = 8;

  // Reset bookkeeping
  int edges_high = 0;
  int low_edges = 0;
  int trial = -1;

  // Trigger of a core trial, set by the sequence and fired by the models at the edge before the reset
  bit trigger_armed = 1'b0;
  bit trigger_fired = 1'b0;
  bit trigger_missed = 1'b0;
  int trigger_want = 0;
  longint trigger_deadline = 0;
  string before_reset = "";

  function automatic string handshake_high();
    string names;
    names = "";
    if (seen_arvalid !== 1'b0) names = {names, $sformatf(" axi_arvalid=%b", seen_arvalid)};
    if (seen_rready !== 1'b0) names = {names, $sformatf(" axi_rready=%b", seen_rready)};
    if (seen_desc_ready !== 1'b0) names = {names, $sformatf(" desc_ready=%b", seen_desc_ready)};
    if (seen_score_ready !== 1'b0) names = {names, $sformatf(" score_ready=%b", seen_score_ready)};
    if (seen_k_valid !== 1'b0) names = {names, $sformatf(" k_valid=%b", seen_k_valid)};
    if (seen_v_valid !== 1'b0) names = {names, $sformatf(" v_valid=%b", seen_v_valid)};
    if (seen_rescale_valid !== 1'b0) names = {names, $sformatf(" rescale_valid=%b", seen_rescale_valid)};
    return names;
  endfunction

  // Outside models in reset with rst_n, as the AXI slave and the engines are
  function automatic void reset_models();
    taken_count = 0;
    bursts_issued = 0;
    bursts_done = 0;
    read_ready.delete();
    read_beat = 0;
    ar_waiting = 1'b0;
    k_passes = 0;
    k_beat = -1;
    k_next_page = 0;
    k_next_tile = 0;
    k_done = 0;
    v_passes = 0;
    v_beat = -1;
    v_done = 0;
    score_pass = 0;
    score_row = 0;
    rescale_pass.delete();
    rescale_row_expected.delete();
    rescale_sum.delete();
    k_owed = 0;
    v_owed = 0;
    rescale_owed = 0;
    enable_requested = 1'b0;

    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_rlast <= 1'b0;
    score_valid <= 1'b0;
    k_credit <= 1'b0;
    v_credit <= 1'b0;
    rescale_credit <= 1'b0;
  endfunction

  // Handshake outputs around a core reset
  function automatic string trial_name();
    if (trial < 0) return "bring-up";
    if (trial >= CORE_TRIALS) return "final run";
    return $sformatf("core trial %0d", trial);
  endfunction

  function automatic void check_handshakes();
    string high;
    high = handshake_high();
    if (seen_rst_n !== 1'b1) begin
      if (high != "") fail($sformatf("%s: handshake output high while rst_n is low:%s", trial_name(), high));
      return;
    end
    if (edges_high <= 3) begin
      if (high != "") fail($sformatf("%s: handshake output high at edge %0d after rst_n rose:%s", trial_name(), edges_high, high));
      if (seen_desc_valid === 1'b1 && seen_desc_ready === 1'b1) begin
        fail($sformatf("%s: descriptor taken at edge %0d after rst_n rose", trial_name(), edges_high));
      end
    end
    if (edges_high >= 8) begin
      if (seen_rready !== 1'b1) fail("axi_rready low with the core out of reset");
      if (seen_score_ready !== 1'b1) fail("score_ready low with the core out of reset");
    end
  endfunction

  // Descriptors
  function automatic void observe_descriptor();
    if (!(seen_desc_valid === 1'b1 && seen_desc_ready === 1'b1)) return;
    if (!enable_requested) fail($sformatf("%s: descriptor taken after the core reset before CTRL.ENABLE was written", trial_name()));
    if (!offered_valid) begin
      fail("descriptor taken while none was offered");
      return;
    end
    if (taken_count >= PAGE_LIMIT) begin
      fail("bench: more descriptors taken than the page table holds");
      return;
    end
    taken[taken_count] = offered;
    taken_count++;
    offered_valid = 1'b0;
  endfunction

  function automatic void drive_descriptor();
    if (feeding && schedule.size() == 0 && taken_count < FEED_LIMIT) schedule.push_back(new_page());
    if (!offered_valid && schedule.size() > 0) begin
      offered = schedule.pop_front();
      offered_valid = 1'b1;
    end
    desc_valid <= offered_valid;
    desc_data <= offered_valid ? descriptor(offered) : 64'h0;
  endfunction

  // AXI slave
  function automatic void observe_address();
    int burst;
    int page;
    logic [39:0] expected;
    if (ar_waiting && (seen_arvalid !== 1'b1 || seen_araddr !== ar_held)) fail("read request changed or withdrawn before axi_arready");
    ar_waiting = seen_arvalid === 1'b1 && !axi_arready;
    ar_held = seen_araddr;
    if (!(seen_arvalid === 1'b1 && axi_arready)) return;
    burst = bursts_issued;
    page = burst / 2;
    bursts_issued++;
    if (page >= taken_count) begin
      fail($sformatf("read of page %0d requested with %0d descriptors taken since the core reset", page, taken_count));
      return;
    end
    expected = {(burst % 2 == 1) ? taken[page].v_block : taken[page].k_block, 11'b0};
    if (seen_araddr !== expected) fail($sformatf("read address %h, expected %h for page %0d", seen_araddr, expected, page));
    if (seen_arlen !== 8'd63 || seen_arsize !== 3'b101 || seen_arburst !== 2'b01) begin
      fail($sformatf("read burst with len %0d size %b burst %b", seen_arlen, seen_arsize, seen_arburst));
    end
    read_ready.push_back(cycle + longint'(MEMORY_LATENCY));
  endfunction

  function automatic void drive_address_ready();
    bit gap;
    gap = traffic_percent(35);
    axi_arready <= !gap;
  endfunction

  function automatic void observe_read_data();
    if (!(axi_rvalid && seen_rready === 1'b1)) return;
    read_beat++;
    if (read_beat == 64) begin
      void'(read_ready.pop_front());
      bursts_done++;
      read_beat = 0;
    end
  endfunction

  function automatic void drive_read_data();
    int page;
    logic [39:0] address;
    bit gap;
    if (axi_rvalid && seen_rready !== 1'b1) return;
    gap = traffic_percent(10);
    if (read_ready.size() > 0 && cycle + 1 >= read_ready[0] && !gap) begin
      page = bursts_done / 2;
      address = {(bursts_done % 2 == 1) ? taken[page].v_block : taken[page].k_block, 11'b0} + 40'(32 * read_beat);
      axi_rvalid <= 1'b1;
      axi_rdata <= memory_beat(address);
      axi_rresp <= 2'b00;
      axi_rlast <= read_beat == 63;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end
  endfunction

  // K and V streams
  function automatic void check_beat(input string name, input int pass, input int beat, input logic [28:0] block,
                                     input logic [511:0] data, input logic [2:0] context_number, input logic [1:0] tile,
                                     input logic first, input logic last, input logic error);
    if (context_number !== 3'(pass_context[pass]) || tile !== 2'(pass_tile[pass])) begin
      fail($sformatf("%s beat %0d of pass %0d tagged context %0d tile %0d, expected %0d and %0d", name, beat, pass, context_number,
                     tile, pass_context[pass], pass_tile[pass]));
    end
    if (first !== (beat == 0) || last !== (beat == 31)) fail($sformatf("%s beat %0d of pass %0d has first %b last %b", name, beat, pass, first, last));
    if (error !== 1'b0) fail($sformatf("%s beat %0d of pass %0d has error %b", name, beat, pass, error));
    if (data !== stream_beat(block, beat)) fail($sformatf("%s beat %0d of pass %0d (page %0d) has wrong data", name, beat, pass, pass_page[pass]));
  endfunction

  function automatic void observe_k();
    int pass;
    if (seen_k_valid !== 1'b1) return;
    if (seen_k_first === 1'b1) begin
      if (k_beat >= 0) fail($sformatf("K pass %0d cut after %0d beats", k_passes - 1, k_beat));
      if (k_next_page >= taken_count || k_passes >= PASS_LIMIT) begin
        fail("K pass started with no page to read");
        k_beat = -1;
        return;
      end
      if (int'(seen_k_context) != k_passes % contexts) begin
        fail($sformatf("K pass %0d after the core reset on context %0d, expected %0d", k_passes, seen_k_context, k_passes % contexts));
      end
      pass_page[k_passes] = k_next_page;
      pass_tile[k_passes] = k_next_tile;
      pass_context[k_passes] = k_passes % contexts;
      pass_rows[k_passes] = 0;
      k_passes++;
      k_beat = 0;
      k_next_tile++;
      if (k_next_tile == int'(taken[k_next_page].tiles)) begin
        k_next_tile = 0;
        k_next_page++;
      end
    end
    if (k_beat < 0) begin
      fail("K beat outside a pass");
      return;
    end
    pass = k_passes - 1;
    check_beat("K", pass, k_beat, taken[pass_page[pass]].k_block, seen_k_data, seen_k_context, seen_k_tile, seen_k_first, seen_k_last,
               seen_k_error);
    k_owed++;
    k_beat++;
    if (k_beat == 32) begin
      pass_answer[pass] = cycle + longint'(SCORE_LATENCY);
      k_done = pass + 1;
      k_beat = -1;
    end
  endfunction

  function automatic void observe_v();
    int pass;
    if (seen_v_valid !== 1'b1) return;
    if (seen_v_first === 1'b1) begin
      if (v_beat >= 0) fail($sformatf("V pass %0d cut after %0d beats", v_passes - 1, v_beat));
      if (v_passes >= k_passes) begin
        fail("V pass started ahead of its K pass");
        v_beat = -1;
        return;
      end
      if (pass_rows[v_passes] != 16) begin
        fail($sformatf("V pass %0d started after %0d of its 16 rescale rows", v_passes, pass_rows[v_passes]));
      end
      v_passes++;
      v_beat = 0;
    end
    if (v_beat < 0) begin
      fail("V beat outside a pass");
      return;
    end
    pass = v_passes - 1;
    check_beat("V", pass, v_beat, taken[pass_page[pass]].v_block, seen_v_data, seen_v_context, seen_v_tile, seen_v_first, seen_v_last,
               seen_v_error);
    if (seen_v_last_page !== 1'b1) fail($sformatf("V beat %0d of pass %0d has v_last_page %b", v_beat, pass, seen_v_last_page));
    v_owed++;
    v_beat++;
    if (v_beat == 32) begin
      v_done = pass + 1;
      v_beat = -1;
    end
  endfunction

  // Score engine: 16 returns for each K pass, SCORE_LATENCY cycles after its last beat
  logic [31:0] score_max = '0;
  logic [31:0] score_sum = '0;

  function automatic void observe_score();
    if (!(score_valid && seen_score_ready === 1'b1)) return;
    rescale_pass.push_back(score_pass);
    rescale_row_expected.push_back(score_row);
    rescale_sum.push_back(score_sum);
    score_row++;
    if (score_row == 16) begin
      score_row = 0;
      score_pass++;
    end
  endfunction

  function automatic void drive_score();
    logic [63:0] bits;
    if (score_valid && seen_score_ready !== 1'b1) return;
    if (score_pass < k_done && cycle + 1 >= pass_answer[score_pass]) begin
      traffic_state = shuffle(traffic_state);
      bits = traffic_state;
      score_max = {bits[63], 8'(120 + int'(bits[3:0]) % 14), bits[22:0]};
      score_sum = {1'b0, 8'(100 + int'(bits[29:24]) % 40), bits[54:32]};
      score_valid <= 1'b1;
      score_data <= {23'h0, 3'(pass_context[score_pass]), 2'(pass_tile[score_pass]), 4'(score_row), score_sum, score_max};
    end else begin
      score_valid <= 1'b0;
    end
  endfunction

  // Value engine: rescale rows in return order
  function automatic void observe_rescale();
    int pass;
    int row;
    logic [31:0] sum;
    if (seen_rescale_valid !== 1'b1) return;
    rescale_owed++;
    if (rescale_pass.size() == 0) begin
      fail("rescale row with no return to answer");
      return;
    end
    pass = rescale_pass.pop_front();
    row = rescale_row_expected.pop_front();
    sum = rescale_sum.pop_front();
    if (seen_rescale_context !== 3'(pass_context[pass]) || seen_rescale_tile !== 2'(pass_tile[pass]) || seen_rescale_row !== 4'(row)) begin
      fail($sformatf("rescale row tagged context %0d tile %0d row %0d, expected %0d, %0d and %0d", seen_rescale_context,
                     seen_rescale_tile, seen_rescale_row, pass_context[pass], pass_tile[pass], row));
    end
    if (seen_rescale_data !== {sum, FP_ONE, 32'h0}) begin
      fail($sformatf("rescale row %0d of pass %0d is %h, expected %h", row, pass, seen_rescale_data, {sum, FP_ONE, 32'h0}));
    end
    pass_rows[pass]++;
  endfunction

  // Credits back one a cycle
  function automatic void drive_credits();
    k_credit <= k_owed > 0;
    v_credit <= v_owed > 0;
    rescale_credit <= rescale_owed > 0;
    if (k_owed > 0) k_owed--;
    if (v_owed > 0) v_owed--;
    if (rescale_owed > 0) rescale_owed--;
  endfunction

  // The edge before a core trial's reset
  function automatic void fire_trigger();
    bit read_in_flight;
    bit wanted;
    if (!trigger_armed) return;
    if (cycle > trigger_deadline) begin
      trigger_armed = 1'b0;
      trigger_missed = 1'b1;
      return;
    end
    read_in_flight = read_ready.size() > 0 && (read_beat > 0 || axi_rvalid);
    case (trigger_want)
      0: wanted = seen_k_valid === 1'b1 && read_in_flight;
      1: wanted = seen_v_valid === 1'b1 && read_in_flight;
      2: wanted = seen_arvalid === 1'b1 && !axi_arready;
      default: wanted = seen_rescale_valid === 1'b1;
    endcase
    if (!wanted) return;
    if (!offered_valid) begin
      offered = new_page();
      offered_valid = 1'b1;
    end
    feeding = 1'b0;
    schedule.delete();
    before_reset = {handshake_high(), " desc_valid=1"};
    if (read_in_flight) before_reset = {before_reset, ", R burst in flight"};
    if (seen_arvalid === 1'b1 && !axi_arready) before_reset = {before_reset, ", AR waiting"};
    trigger_armed = 1'b0;
    trigger_fired = 1'b1;
  endfunction

  // One core clock of the outside world
  always @(posedge clk) begin
    cycle++;
    if (seen_rst_n !== 1'b1) edges_high = 0;
    else if (edges_high < 1000000) edges_high++;
    if (watching) check_handshakes();
    if (seen_rst_n !== 1'b1) begin
      low_edges++;
      reset_models();
    end else begin
      observe_descriptor();
      observe_address();
      observe_read_data();
      observe_v();
      observe_k();
      observe_score();
      observe_rescale();
      fire_trigger();
      drive_descriptor();
      drive_address_ready();
      drive_read_data();
      drive_score();
      drive_credits();
    end
  end

  // APB reset monitor
  int preset_low_edges = 0;

  always @(posedge pclk) begin
    if (seen_presetn !== 1'b1) begin
      preset_low_edges++;
      if (watching && seen_apb_ready !== 1'b0) fail($sformatf("apb_ready %b while presetn is low", seen_apb_ready));
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error);
    int waits;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (seen_apb_ready !== 1'b1 && waits < APB_TIMEOUT);
    read_data = seen_apb_rdata;
    slave_error = seen_apb_slverr;
    if (seen_apb_ready !== 1'b1) begin
      fail($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
      slave_error = 1'b1;
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, value, unused, slave_error);
    if (slave_error) fail($sformatf("APB write of %h to %h ended with an error", value, address));
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit slave_error;
    apb_access(1'b0, address, '0, value, slave_error);
    if (slave_error || (value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h with slverr %b, expected %h (mask %h)", address, value, slave_error, expected, mask));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Long resets of both domains, then the build parameters
  logic [31:0] config_value = 32'h0000_0208;

  task automatic bring_up();
    bit slave_error;
    #30.0 watching = 1'b1;
    #27.3 presetn = 1'b1;
    #8.9 rst_n = 1'b1;
    wait_cycles(60);
    apb_access(1'b0, REG_CONFIG, '0, config_value, slave_error);
    if (slave_error || config_value[15:8] !== 8'h02 || config_value[3:0] < 4'd2 || config_value[3:0] > 4'd8) begin
      fail($sformatf("CONFIG reads %h with slverr %b at the start", config_value, slave_error));
    end
    contexts = (config_value[3:0] >= 4'd2 && config_value[3:0] <= 4'd8) ? int'(config_value[3:0]) : 8;
  endtask

  // Core part
  task automatic start_traffic(input int pages, input bit endless);
    enable_requested = 1'b1;
    register_write(REG_CTRL, 32'h1);
    for (int i = 0; i < pages; i++) schedule.push_back(new_page());
    feeding = endless;
  endtask

  task automatic core_trial(input int number);
    longint start;
    realtime fired_at;
    real period_ns;

    // The first page after the last reset streams, then the trial waits for its moment
    trial = number;
    start = cycle;
    while (v_passes == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("core trial %0d: no V pass within 5000 cycles of the enable", number));
        return;
      end
    end
    wait_cycles(CORE_DELAY[number]);

    // The models fire at the edge itself, and the wait below resumes in that time step
    trigger_want = CORE_WANT[number];
    trigger_fired = 1'b0;
    trigger_missed = 1'b0;
    trigger_deadline = cycle + 3000;
    trigger_armed = 1'b1;
    wait (trigger_fired || trigger_missed);
    if (!trigger_fired) begin
      fail($sformatf("bench: core trial %0d found no edge with traffic of kind %0d", number, CORE_WANT[number]));
      return;
    end

    // Short pulse, placed against the edge that fired
    period_ns = real'(clock_ps) / 1000.0;
    fired_at = $realtime;
    #(CORE_FALL[number] * period_ns);
    low_edges = 0;
    rst_n = 1'b0;
    #(CORE_WIDTH[number] * period_ns);
    rst_n = 1'b1;
    $display("core trial %0d: rst_n low from %0.2f to %0.2f clk periods after an edge (%0.3f ns); at that edge:%s", number,
             CORE_FALL[number], CORE_FALL[number] + CORE_WIDTH[number], fired_at, before_reset);

    // The descriptor stays offered, and nothing is taken before the enable
    wait_cycles(100);
    if (low_edges != 2) fail($sformatf("bench: core trial %0d reset sampled low by %0d clk edges", number, low_edges));
    if (!offered_valid || taken_count != 0) fail($sformatf("core trial %0d: %0d descriptors taken before the enable", number, taken_count));
    core_trials_run++;
  endtask

  function automatic int passes_taken();
    int passes;
    passes = 0;
    for (int page = 0; page < taken_count && page < PAGE_LIMIT; page++) passes += int'(taken[page].tiles);
    return passes;
  endfunction

  function automatic bit traffic_pending();
    if (offered_valid || schedule.size() > 0 || read_ready.size() > 0) return 1'b1;
    if (v_done != passes_taken() || score_pass != k_done || rescale_pass.size() > 0) return 1'b1;
    return k_owed > 0 || v_owed > 0 || rescale_owed > 0;
  endfunction

  task automatic core_part();
    longint start;
    for (int number = 0; number < CORE_TRIALS; number++) begin
      start_traffic(2, 1'b1);
      core_trial(number);
    end

    // The block works after the last short reset: every page retires and the registers agree
    trial = CORE_TRIALS;
    start_traffic(2, 1'b0);
    start = cycle;
    while (traffic_pending() && cycle - start < 20000) @(posedge clk);
    if (traffic_pending()) begin
      fail($sformatf("traffic after the last core trial did not drain: %0d of %0d V passes", v_done, passes_taken()));
    end
    wait_cycles(40);
    if (taken_count != 3) fail($sformatf("%0d pages taken after the last core reset, expected 3", taken_count));
    register_check(REG_STATUS, 32'h0000_0100, 32'h0000_010f);
    register_check(REG_QUEUE, 32'h0, 32'h0000_07ff);
    register_check(REG_RETIRED, 32'(taken_count), 32'hffff_ffff);
    $display("core part: %0d pages and %0d passes after the last short reset, checked through RETIRED and STATUS", taken_count,
             passes_taken());
  endtask

  // APB part
  task automatic apb_trial(input int number);
    logic [31:0] value;
    bit slave_error;
    bit ended;
    int edges;
    int waits;
    real fraction;
    realtime rise_at;

    // A CREDITS read whose request is raised and waiting
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    apb_addr <= REG_CREDITS;
    @(posedge pclk);
    apb_enable <= 1'b1;
    edges = int'($floor(APB_FALL[number]));
    fraction = APB_FALL[number] - real'(edges);
    ended = 1'b0;
    repeat (edges) begin
      @(posedge pclk);
      if (seen_apb_ready === 1'b1) ended = 1'b1;
    end
    if (ended) fail($sformatf("bench: APB trial %0d: the CREDITS read ended before the reset", number));

    // The reset cuts it, and the master, in reset, drops it
    #(fraction * PCLK_PERIOD);
    preset_low_edges = 0;
    presetn = 1'b0;
    rise_at = $realtime + PRESET_WIDTH * PCLK_PERIOD;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;

    // CONFIG read set up at the first or second edge of the reset, its select and enable held
    @(posedge pclk);
    if (APB_SETUP[number] == 1) begin
      apb_sel <= 1'b1;
      apb_addr <= REG_CONFIG;
    end
    @(posedge pclk);
    if (APB_SETUP[number] == 1) begin
      apb_enable <= 1'b1;
    end else begin
      apb_sel <= 1'b1;
      apb_addr <= REG_CONFIG;
    end
    #(rise_at - $realtime);
    presetn = 1'b1;
    if (APB_SETUP[number] == 2) begin
      @(posedge pclk);
      apb_enable <= 1'b1;
    end
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (seen_apb_ready !== 1'b1 && waits < APB_TIMEOUT);
    value = seen_apb_rdata;
    slave_error = seen_apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;

    if (preset_low_edges != 2) fail($sformatf("bench: APB trial %0d reset sampled low by %0d pclk edges", number, preset_low_edges));
    if (seen_apb_ready !== 1'b1) begin
      fail($sformatf("APB trial %0d: CONFIG read set up at edge %0d of the APB reset never ended", number, APB_SETUP[number]));
    end else if (slave_error || value !== config_value) begin
      fail($sformatf("APB trial %0d: CONFIG read set up at edge %0d of the APB reset returned %h with slverr %b after %0d access cycles, expected %h",
                     number, APB_SETUP[number], value, slave_error, waits, config_value));
    end
    $display("APB trial %0d: presetn low %0.2f pclk periods into the CREDITS access, CONFIG set up at edge %0d, read %h slverr %b in %0d access cycles",
             number, APB_FALL[number], APB_SETUP[number], value, slave_error, waits);

    // Accesses after it are normal
    repeat (3) @(posedge pclk);
    register_check(REG_CREDITS, CREDITS_RESET, 32'h00ff_ffff);
    apb_trials_run++;
  endtask

  task automatic apb_part();
    for (int number = 0; number < APB_TRIALS; number++) apb_trial(number);
  endtask

  // Main sequence
  bit finished = 1'b0;

  function automatic void finish_run();
    string verdict;
    int core_expected;
    int apb_expected;
    if (finished) return;
    finished = 1'b1;
    core_expected = (part == "apb") ? 0 : CORE_TRIALS;
    apb_expected = (part == "core") ? 0 : APB_TRIALS;
    if (core_trials_run != core_expected || apb_trials_run != apb_expected) begin
      fail($sformatf("%0d of %0d core trials and %0d of %0d APB trials ran", core_trials_run, core_expected, apb_trials_run, apb_expected));
    end
    verdict = (error_count == 0) ? "PASS" : "FAIL";
    $display("CHECK reset_min part=%s core_trials=%0d apb_trials=%0d errors=%0d time=%0.0f ns %s", part == "" ? "both" : part,
             core_trials_run, apb_trials_run, error_count, $realtime, verdict);
    if (error_count != 0) $display("first failure: %s", first_error);
    if (verdict == "PASS") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("kvb_reset_min_tb failed");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("part=%s", part));
    $display("kvb_reset_min_tb: part %s, clk period %0.3f ns", part == "" ? "both" : part, real'(period_ps()) / 1000.0);
    if (part != "" && part != "core" && part != "apb") begin
      fail($sformatf("unknown part %s, expected core or apb", part));
      finish_run();
    end
    bring_up();
    if (part != "apb") core_part();
    if (part != "core") apb_part();
    finish_run();
  end

  // Watchdog
  initial begin
    #40us;
    fail("watchdog: the run took over 40 us");
    finish_run();
  end

endmodule
