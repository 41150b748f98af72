`timescale 1ns/1ps

// Scan shift through every chain of a kvb netlist. The chain list gives each
// chain's length and whether scan_out is inverted from scan_in (the scan flop
// has only QN, so a chain of odd length inverts). A pseudo-random stream goes
// into every scan_in and must come out of its scan_out after exactly that many
// shifts, with that polarity.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 128;
  localparam realtime HALF = 5.0;
  localparam int REPORT_LIMIT = 5;

  // Tester clock on both clock ports, resets held inactive
  logic tester_clock = 1'b0;
  always #HALF tester_clock = ~tester_clock;

  logic clk;
  logic pclk;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  assign clk = tester_clock;
  assign pclk = tester_clock;

  // APB held idle, scan enabled
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [kvb_shell_pkg::CONTROLS-1:0] control;
  logic [15:0] scan_out;

  kvb_shell shell (.*);

  // Chain list
  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  int  listed_flops = 0;
  int  errors = 0;

  task automatic read_chains(input string file_name);
    int file;
    string line;
    string clock_name;
    string input_port;
    string output_port;
    int index;
    int chain_length;
    int chain_inverted;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open %s", file_name);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %d %s %s %d", index, clock_name, chain_length, input_port, output_port,
                  chain_inverted) != 6 || index < 0 || index >= CHAINS || listed[index]) begin
        $display("scan_shift: unreadable chain line: %s", line);
        errors++;
        continue;
      end
      if (chain_inverted != chain_length % 2) begin
        $display("scan_shift: chain %0d of %0d flops is listed with output_inverted %0d", index, chain_length,
                 chain_inverted);
        errors++;
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      listed_flops += chain_length;
    end
    $fclose(file);
  endtask

  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];

  initial begin
    string chain_file;
    int netlist_flops;
    int longest;
    int total;
    bit stream [CHAINS][];

    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("flops=%d", netlist_flops)) begin
      $display("CHECK scan_shift error=\"+chains=FILE and +flops=N are required\" FAIL");
      $fatal(1, "scan_shift: missing plusargs");
    end
    read_chains(chain_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("scan_shift: chain %0d is not listed", c);
        errors++;
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    if (listed_flops != netlist_flops) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d scan flops", listed_flops, netlist_flops);
      errors++;
    end

    // Streams, computed once
    total = longest + COMPARED;
    for (int c = 0; c < CHAINS; c++) begin
      logic [30:0] state;
      state = 31'h1 + 31'(c) * 31'd2654435;
      stream[c] = new[total];
      for (int t = 0; t < total; t++) begin
        stream[c][t] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end

    // Shift: drive at the falling edge, shift at the rising edge, and compare
    // at the next falling edge. After shift t the last flop of a chain of
    // length L holds bit t - L + 1 of its stream.
    @(negedge tester_clock);
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
      end
      @(negedge tester_clock);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = t - length[c] + 1;
        if (!listed[c] || source < 0 || compared[c] >= COMPARED) begin
          continue;
        end
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknown[c]++;
        end else if (scan_out[c] !== (stream[c][source] ^ inverted[c])) begin
          mismatches[c]++;
          if (mismatches[c] <= REPORT_LIMIT) begin
            $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", c, t, scan_out[c],
                     stream[c][source] ^ inverted[c]);
          end
        end
      end
    end

    // Verdict by chain
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = "good";
      if (!listed[c]) begin
        continue;
      end
      if (compared[c] < COMPARED) begin
        verdict = "not compared in full";
      end else if (unknown[c] > 0) begin
        verdict = "broken (unknown output)";
      end else if (mismatches[c] == COMPARED) begin
        verdict = "inverted";
      end else if (mismatches[c] > 0) begin
        verdict = "broken";
      end
      if (verdict != "good") begin
        errors++;
      end
      $display("scan_shift: chain %2d, %4d flops, output %s: %0d of %0d bits wrong, %0d unknown, %s", c, length[c],
               inverted[c] ? "inverted" : "direct", mismatches[c], compared[c], unknown[c], verdict);
    end

    if (errors == 0) begin
      $display("CHECK scan_shift errors=0 chains=%0d flops=%0d PASS", CHAINS, listed_flops);
    end else begin
      $display("CHECK scan_shift errors=%0d chains=%0d flops=%0d FAIL", errors, CHAINS, listed_flops);
      $error("scan_shift failed");
    end
    $finish;
  end

endmodule
