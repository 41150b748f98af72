`timescale 1ns/1ps

// Four-state reset check: from an all-X start, every 1-bit output of kvb must
// be known once the resets have been low for their minimum width, and every
// handshake output must be low while its reset is low.
module reset_x_tb;
  import kvb_shell_pkg::*;

  localparam realtime CLK_HALF = 0.4685;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime RESET_WIDTH = 80.0;
  localparam realtime RESET_ACTED = 30.0;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHED = CONTROLS + 16;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #PCLK_HALF pclk = ~pclk;

  // APB and scan inputs
  logic [11:0]         apb_addr = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [31:0]         apb_wdata = '0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [CONTROLS-1:0] control;
  logic [15:0]         scan_out;

  kvb_shell shell (.*);

  logic [WATCHED-1:0] watched;
  assign watched = {control, scan_out};

  function automatic string watched_name(int index);
    if (index >= 16) begin
      return CONTROL_NAMES[index - 16];
    end
    return $sformatf("scan_out[%0d]", index);
  endfunction

  // Checks at every falling edge of clk, where every output is settled
  logic checking = 1'b0;
  int unknown = 0;
  int unknown_by_output [WATCHED];
  int handshake = 0;
  int samples = 0;
  int start_unknown = 0;

  always @(negedge clk) begin
    if (!checking) begin
      start_unknown += $countbits(watched, 1'bx, 1'bz);
    end
    if (checking) begin
      samples++;
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          unknown++;
          unknown_by_output[i]++;
          if (unknown <= REPORT_LIMIT) begin
            $display("reset_x: %s is %b at %.3f ns", watched_name(i), watched[i], $realtime);
          end
        end
      end
    end
    if (rst_n !== 1'b1 && control[CONTROLS-1 -: CORE_HANDSHAKES] !== '0) begin
      handshake++;
      if (handshake <= REPORT_LIMIT) begin
        $display("reset_x: a core handshake output is not low in core reset at %.3f ns", $realtime);
      end
    end
    if (presetn !== 1'b1 && control[APB_READY] !== 1'b0) begin
      handshake++;
      if (handshake <= REPORT_LIMIT) begin
        $display("reset_x: apb_ready is not low in APB reset at %.3f ns", $realtime);
      end
    end
  end

  // One APB write, ended by apb_ready or after 64 pclk cycles
  int apb_timeouts = 0;

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge pclk);
    apb_addr <= address;
    apb_wdata <= data;
    apb_write <= 1'b1;
    apb_sel <= 1'b1;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (control[APB_READY] !== 1'b1 && cycles < 64);
    if (control[APB_READY] !== 1'b1) begin
      apb_timeouts++;
      $display("reset_x: APB write to 0x%03h got no apb_ready", address);
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // Both resets from the start, then each alone in mid-run
  initial begin
    #(RESET_ACTED) checking = 1'b1;
    #(RESET_WIDTH - RESET_ACTED + 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (100) @(posedge clk);

    apb_write_register(12'h000, 32'h1);
    repeat (200) @(posedge clk);

    #0.2 rst_n = 1'b0;
    #(RESET_WIDTH) rst_n = 1'b1;
    repeat (100) @(posedge clk);

    #0.2 presetn = 1'b0;
    #(RESET_WIDTH) presetn = 1'b1;
    repeat (100) @(posedge clk);

    apb_write_register(12'h000, 32'h1);
    repeat (100) @(posedge clk);

    for (int i = WATCHED - 1; i >= 0; i--) begin
      if (unknown_by_output[i] > 0) begin
        $display("reset_x: %s unknown in %0d of %0d samples", watched_name(i), unknown_by_output[i], samples);
      end
    end

    // A start with no unknown output means the run was not four-state
    if (unknown == 0 && handshake == 0 && apb_timeouts == 0 && samples > 0 && start_unknown > 0) begin
      $display("CHECK reset_x unknown=0 handshake=0 samples=%0d start_unknown=%0d PASS", samples, start_unknown);
    end else begin
      $display("CHECK reset_x unknown=%0d handshake=%0d apb_timeouts=%0d samples=%0d start_unknown=%0d FAIL",
               unknown, handshake, apb_timeouts, samples, start_unknown);
      $error("reset_x failed");
    end
    $finish;
  end

endmodule
