`timescale 1ns/1ps

// Directed testbench of kvb: score returns for one state row as close as the interface allows
module kvb_return_tb;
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
  string test_name = "back_to_back";
  int seed = 1;
  int score_latency = 24;
  int group = 4;
  int heads = 3;
  int head_pages = 8;
  int memory_latency = 16;
  real period_ns = 0.937;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("score_latency=%d", score_latency));
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("heads=%d", heads));
    void'($value$plusargs("head_pages=%d", head_pages));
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
  int rescale_mismatches = 0;
  bit finished = 1'b0;
  string first_error = "";

  function automatic void fail(input string message);
    string line;
    error_count++;
    line = $sformatf("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count == 1) first_error = line;
    if (error_count <= 25) $display("%s", line);
  endfunction

  // Scoreboard
  int contexts = 8;
  int total_passes = 0;
  Page schedule [$];
  Page offered;
  Page taken [$];
  Pass awaiting_return [$];
  Pass v_order [$];
  Pass stream_pass [2];
  Pass answer_group [$];
  RescaleRow expected_rescale [$];
  int k_passes = 0;
  int passes_ended [2] = '{0, 0};

  logic [31:0] state_max [64];
  logic [31:0] state_sum [64];

  // Spacing at the score port
  longint last_return_cycle [64];
  int last_return_number [64];
  longint closest_cycles = -1;
  int closest_returns = -1;
  int pairs_at_sixteen = 0;
  int returns_seen = 0;

  // Credits, one back in the cycle after each beat or row
  int k_owed = 0;
  int v_owed = 0;
  int rescale_owed = 0;
  int k_outstanding = 0;
  int v_outstanding = 0;
  int rescale_outstanding = 0;
  localparam int CREDIT_LIMIT = 16;

  // AXI slave
  Burst read_queue [$];
  int bursts_requested = 0;

  // Score engine
  ScoreJob score_jobs [$];
  int score_passes = 0;
  int score_row = 0;

  Random page_random = new(64'h1);
  Random score_random = new(64'h4);

  // Summary counts
  int beats_checked [2] = '{0, 0};
  int rescale_rows_checked = 0;
  int state_rows_checked = 0;

  // Descriptors
  function automatic void observe_descriptor();
    if (desc_valid && desc_ready === 1'b1) begin
      offered.index = taken.size();
      taken.push_back(offered);
      offered = null;
    end
  endfunction

  function automatic void drive_descriptor();
    if (offered == null && schedule.size() > 0) offered = schedule.pop_front();
    desc_valid <= offered != null;
    desc_data <= (offered != null) ? offered.descriptor() : '0;
  endfunction

  // AXI read address
  function automatic void observe_address();
    Burst burst;
    Page page;
    int half;

    if (!(axi_arvalid === 1'b1 && axi_arready)) return;
    half = bursts_requested % 2;
    if (bursts_requested / 2 >= taken.size()) begin
      fail($sformatf("read %0d requested before its descriptor was taken", bursts_requested));
      bursts_requested++;
      return;
    end
    page = taken[bursts_requested / 2];
    if (axi_araddr !== {half ? page.v_block : page.k_block, 11'b0} || axi_arlen !== 8'd63 || axi_arsize !== 3'b101 ||
        axi_arburst !== 2'b01) begin
      fail($sformatf("read of page %0d half %0d at %h len %0d size %b burst %b", page.index, half, axi_araddr, axi_arlen,
                     axi_arsize, axi_arburst));
    end
    burst = new();
    burst.number = bursts_requested;
    burst.page = page;
    burst.half = half;
    burst.beat = 0;
    burst.ready = cycle + memory_latency;
    read_queue.push_back(burst);
    bursts_requested++;
  endfunction

  // AXI read data, one beat a cycle from the burst's ready cycle on
  function automatic void observe_read_data();
    Burst burst;
    if (!(axi_rvalid && axi_rready === 1'b1)) return;
    burst = read_queue[0];
    if (burst.beat % 2 == 1) burst.page.landed[burst.half][burst.beat / 2] = cycle;
    burst.beat++;
    if (burst.beat == 64) void'(read_queue.pop_front());
  endfunction

  function automatic void drive_read_data();
    Burst burst;
    logic [39:0] address;

    if (axi_rvalid && axi_rready !== 1'b1) return;
    if (read_queue.size() > 0 && cycle + 1 >= read_queue[0].ready) begin
      burst = read_queue[0];
      address = {burst.half ? burst.page.v_block : burst.page.k_block, 11'b0} + 40'(32 * burst.beat);
      axi_rvalid <= 1'b1;
      axi_rdata <= memory_beat(address);
      axi_rlast <= burst.beat == 63;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end
  endfunction

  // One K or V beat against memory and its pass
  function automatic void check_beat(input int half, input Pass pass, input logic [511:0] data, input logic [2:0] context_number,
                                     input logic [1:0] tile, input logic first, input logic last, input logic error);
    string name;
    int beat;

    name = half ? "V" : "K";
    beat = pass.beats[half];
    if (context_number !== 3'(pass.context_number) || tile !== 2'(pass.tile) || first !== (beat == 0) || last !== (beat == 31)) begin
      fail($sformatf("%s beat %0d of page %0d: context %0d tile %0d first %b last %b, expected context %0d tile %0d", name, beat,
                     pass.page.index, context_number, tile, first, last, pass.context_number, pass.tile));
    end
    if (data !== stream_beat(half ? pass.page.v_block : pass.page.k_block, beat)) begin
      fail($sformatf("%s beat %0d of page %0d has wrong data", name, beat, pass.page.index));
    end
    if (error !== 1'b0) fail($sformatf("%s beat %0d of page %0d has error %b", name, beat, pass.page.index, error));
    if (pass.page.landed[half][beat] < 0) fail($sformatf("%s beat %0d of page %0d sent before its R beats", name, beat, pass.page.index));
    pass.beats[half]++;
    pass.last_beat[half] = cycle;
  endfunction

  // K and V streams. Each page has one tile, so pass n reads page n on both.
  function automatic Pass start_pass(input int half);
    Pass pass;
    if (half == 1) begin
      if (v_order.size() == 0) begin
        fail("V pass with no K pass before it");
        return null;
      end
      pass = v_order.pop_front();
      if (pass.rescales != 16) begin
        fail($sformatf("V pass of page %0d began after %0d of its 16 rescale rows", pass.page.index, pass.rescales));
      end
      return pass;
    end
    if (k_passes >= taken.size()) begin
      fail("K pass started with no page to read");
      return null;
    end
    pass = new(taken[k_passes], 0, k_passes % contexts);
    awaiting_return.push_back(pass);
    v_order.push_back(pass);
    k_passes++;
    return pass;
  endfunction

  function automatic void observe_stream(input int half, input logic valid, input logic [511:0] data, input logic [2:0] context_number,
                                         input logic [1:0] tile, input logic first, input logic last, input logic error);
    Pass pass;

    if (valid !== 1'b1) return;
    beats_checked[half]++;
    if (first === 1'b1) begin
      if (stream_pass[half] != null) begin
        fail($sformatf("%s pass of page %0d cut after %0d beats", half ? "V" : "K", stream_pass[half].page.index,
                       stream_pass[half].beats[half]));
      end
      stream_pass[half] = start_pass(half);
    end
    if (stream_pass[half] == null) begin
      fail($sformatf("%s beat outside a pass", half ? "V" : "K"));
      return;
    end

    pass = stream_pass[half];
    check_beat(half, pass, data, context_number, tile, first, last, error);
    if (half == 1 && v_last_page !== pass.page.last_page) fail($sformatf("v_last_page %b on page %0d", v_last_page, pass.page.index));
    if (pass.beats[half] < 32) return;
    stream_pass[half] = null;
    passes_ended[half]++;
    if (half == 0) hold_answer(pass);
  endfunction

  // Score engine: the returns of a group of passes are held until the last pass of the group
  // has ended and then sent back to back, S cycles after that last K beat. Row r of one pass
  // then follows row r of the pass before it by exactly 16 returns and 16 cycles. A group has
  // at most four passes, because a fifth page waits for the ring slot of the first, which only
  // the first pass's returns can free.
  function automatic void hold_answer(input Pass pass);
    ScoreJob job;
    answer_group.push_back(pass);
    if (answer_group.size() < group && passes_ended[0] < total_passes) return;
    foreach (answer_group[index]) begin
      job = new();
      job.context_number = answer_group[index].context_number;
      job.tile = answer_group[index].tile;
      job.number = score_passes++;
      job.start = cycle + score_latency;
      score_jobs.push_back(job);
      answer_group[index].answered = 1'b1;
    end
    answer_group.delete();
  endfunction

  // Maxima and sums within a few powers of two of one, so that p(d) is seldom tiny and every
  // return moves the running sum. A stale row then shows in l'.
  function automatic void score_values(output logic [31:0] max, output logic [31:0] sum);
    logic [63:0] bits;
    bits = score_random.next();
    if (score_random.percent(3)) max = FP_MINUS_INFINITY;
    else max = {bits[63], 8'(125 + score_random.below(5)), bits[22:0]};
    sum = {1'b0, 8'(126 + score_random.below(4)), bits[45:23]};
  endfunction

  function automatic void drive_score();
    logic [31:0] max;
    logic [31:0] sum;

    if (score_valid && score_ready === 1'b1) begin
      score_row++;
      if (score_row == 16) begin
        void'(score_jobs.pop_front());
        score_row = 0;
      end
    end
    if (score_valid && score_ready !== 1'b1) return;

    if (score_jobs.size() > 0 && cycle + 1 >= score_jobs[0].start) begin
      score_values(max, sum);
      score_valid <= 1'b1;
      score_data <= {23'b0, 3'(score_jobs[0].context_number), 2'(score_jobs[0].tile), 4'(score_row), sum, max};
    end else begin
      score_valid <= 1'b0;
      score_data <= '0;
    end
  endfunction

  // Score returns into the reference update, and their spacing at the port
  function automatic void observe_score();
    Pass pass;
    RescaleRow expected;
    softmax_t result;
    int row;
    int index;
    longint spacing;

    if (!(score_valid && score_ready === 1'b1)) return;
    if (awaiting_return.size() == 0) begin
      fail("bench: score return with no K pass waiting");
      return;
    end
    pass = awaiting_return[0];
    row = pass.returns;
    if (score_data[72:64] !== {3'(pass.context_number), 2'(pass.tile), 4'(row)}) begin
      fail($sformatf("bench: return tagged %h for page %0d row %0d", score_data[72:64], pass.page.index, row));
    end

    index = 16 * pass.tile + row;
    if (last_return_number[index] >= 0) begin
      spacing = cycle - last_return_cycle[index];
      if (closest_cycles < 0 || spacing < closest_cycles) closest_cycles = spacing;
      if (closest_returns < 0 || returns_seen - last_return_number[index] < closest_returns) begin
        closest_returns = returns_seen - last_return_number[index];
      end
      if (spacing == 16) pairs_at_sixteen++;
    end
    last_return_cycle[index] = cycle;
    last_return_number[index] = returns_seen;
    returns_seen++;

    result = softmax_update(pass.page.first_page, state_max[index], state_sum[index], score_data[31:0], score_data[63:32]);
    state_max[index] = result.max;
    state_sum[index] = result.sum;

    expected = new();
    expected.pass = pass;
    expected.row = row;
    expected.data = {result.sum, result.b, result.a};
    expected.score_max = score_data[31:0];
    expected.score_sum = score_data[63:32];
    expected_rescale.push_back(expected);
    pass.returns++;
    if (pass.returns == 16) void'(awaiting_return.pop_front());
  endfunction

  // Rescale rows in return order
  function automatic void observe_rescale();
    RescaleRow expected;

    if (rescale_valid !== 1'b1) return;
    if (expected_rescale.size() == 0) begin
      fail("rescale row with no return to answer");
      return;
    end
    expected = expected_rescale.pop_front();
    rescale_rows_checked++;
    if (!expected.pass.page.first_page) state_rows_checked++;
    if ({rescale_context, rescale_tile, rescale_row} !== {3'(expected.pass.context_number), 2'(expected.pass.tile), 4'(expected.row)}) begin
      fail($sformatf("rescale row tagged context %0d tile %0d row %0d, expected %0d %0d %0d", rescale_context, rescale_tile,
                     rescale_row, expected.pass.context_number, expected.pass.tile, expected.row));
    end
    if (rescale_data !== expected.data) begin
      rescale_mismatches++;
      fail($sformatf("rescale of page %0d row %0d (t %h s %h, first page %b): a %h b %h l' %h, expected a %h b %h l' %h",
                     expected.pass.page.index, expected.row, expected.score_max, expected.score_sum, expected.pass.page.first_page,
                     rescale_data[31:0], rescale_data[63:32], rescale_data[95:64], expected.data[31:0], expected.data[63:32],
                     expected.data[95:64]));
    end
    expected.pass.rescales++;
  endfunction

  // Credits at the ports, each returned in the next cycle
  function automatic void account_credits();
    if (k_valid === 1'b1) k_outstanding++;
    if (v_valid === 1'b1) v_outstanding++;
    if (rescale_valid === 1'b1) rescale_outstanding++;
    if (k_outstanding > CREDIT_LIMIT || v_outstanding > CREDIT_LIMIT || rescale_outstanding > CREDIT_LIMIT) begin
      fail($sformatf("outstanding K %0d V %0d rescale %0d against %0d credits", k_outstanding, v_outstanding, rescale_outstanding,
                     CREDIT_LIMIT));
    end
    if (k_credit) k_outstanding--;
    if (v_credit) v_outstanding--;
    if (rescale_credit) rescale_outstanding--;
  endfunction

  function automatic void drive_engines();
    if (k_valid === 1'b1) k_owed++;
    if (v_valid === 1'b1) v_owed++;
    if (rescale_valid === 1'b1) rescale_owed++;
    k_credit <= k_owed > 0;
    v_credit <= v_owed > 0;
    rescale_credit <= rescale_owed > 0;
    if (k_owed > 0) k_owed--;
    if (v_owed > 0) v_owed--;
    if (rescale_owed > 0) rescale_owed--;
  endfunction

  // One core clock of the outside world
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      observe_descriptor();
      observe_address();
      observe_read_data();
      observe_stream(1, v_valid, v_data, v_context, v_tile, v_first, v_last, v_error);
      observe_stream(0, k_valid, k_data, k_context, k_tile, k_first, k_last, k_error);
      observe_score();
      observe_rescale();
      account_credits();
      drive_descriptor();
      axi_arready <= 1'b1;
      drive_read_data();
      drive_score();
      drive_engines();
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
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
    end while (apb_ready !== 1'b1 && waits < 400);
    read_data = apb_rdata;
    if (apb_ready !== 1'b1) fail($sformatf("APB access to %h never ended", address));
    else if (apb_slverr !== 1'b0) fail($sformatf("APB access to %h ended with an error", address));
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    apb_access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  // Heads of one-tile pages
  function automatic void schedule_head(input int length);
    logic [63:0] bits;
    Page page;
    for (int i = 0; i < length; i++) begin
      bits = page_random.next();
      page = new();
      page.k_block = bits[28:0];
      page.v_block = bits[57:29];
      page.tiles = 1;
      page.first_page = i == 0;
      page.last_page = i == length - 1;
      schedule.push_back(page);
      total_passes++;
    end
  endfunction

  // Every page has left and every credit is back
  function automatic bit traffic_pending();
    if (passes_ended[1] < total_passes) return 1'b1;
    if (expected_rescale.size() > 0) return 1'b1;
    return k_outstanding != 0 || v_outstanding != 0 || rescale_outstanding != 0;
  endfunction

  task automatic wait_drained();
    longint progress;
    int seen;
    progress = cycle;
    seen = passes_ended[1];
    while (traffic_pending()) begin
      @(posedge clk);
      if (passes_ended[1] != seen) begin
        seen = passes_ended[1];
        progress = cycle;
      end
      if (cycle - progress > 20000) begin
        fail($sformatf("no V pass ended for 20000 cycles, %0d of %0d done", passes_ended[1], total_passes));
        finish_run();
      end
    end
    repeat (40) @(posedge clk);
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test=%s pages=%0d k_beats=%0d v_beats=%0d returns=%0d rescale_rows=%0d state_rows=%0d mismatches=%0d %s",
             test_name, passes_ended[1], beats_checked[0], beats_checked[1], returns_seen, rescale_rows_checked, state_rows_checked,
             rescale_mismatches, $sformatf("errors=%0d time=%0.0f ns", error_count, $realtime));
    if (error_count != 0) $display("first failure: %s", first_error);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Groups of passes answered back to back
  task automatic test_back_to_back();
    logic [31:0] value;

    #17.3 presetn = 1'b1;
    #9.1 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    apb_access(1'b0, REG_CONFIG, '0, value);
    contexts = value[3:0];
    if (value[15:8] !== VERSION || contexts < 2 || contexts > 8) begin
      fail($sformatf("CONFIG reads %h", value));
      contexts = 8;
    end
    if (group < 1 || group > SLOTS) fail($sformatf("group of %0d passes, the ring holds %0d pages", group, SLOTS));
    apb_access(1'b1, REG_CTRL, 32'h1, value);

    for (int head = 0; head < heads; head++) schedule_head(head_pages);
    wait_drained();

    register_check(REG_STATUS, 32'h0000_0100, 32'h0000_010f, "STATUS at the end");
    register_check(REG_RETIRED, 32'(total_passes), 32'hffff_ffff, "RETIRED at the end");

    $display("FIGURE closest_return_cycles %0d", closest_cycles);
    $display("closest returns for one row: %0d cycles, %0d returns, %0d pairs at 16 cycles", closest_cycles, closest_returns,
             pairs_at_sixteen);
    if (closest_cycles != 16 || closest_returns != 16) begin
      fail($sformatf("the closest returns for one row are %0d cycles and %0d returns apart, not 16", closest_cycles, closest_returns));
    end
  endtask

  // Main sequence
  initial begin
    page_random.state = 64'(seed) * 64'd1000 + 64'd1;
    score_random.state = 64'(seed) * 64'd1000 + 64'd4;
    for (int row = 0; row < 64; row++) begin
      state_max[row] = FP_MINUS_INFINITY;
      state_sum[row] = FP_ZERO;
      last_return_cycle[row] = -1;
      last_return_number[row] = -1;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("kvb_return_tb: test %s, seed %0d, score latency %0d, groups of %0d passes, clk period %0.3f ns", test_name, seed,
             score_latency, group, period_ns);

    case (test_name)
      "back_to_back": test_back_to_back();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #100us;
    fail("watchdog: the run took over 100 us");
    finish_run();
  end

endmodule
