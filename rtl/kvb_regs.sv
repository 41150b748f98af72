// Core register file, reached from pclk by a four-phase request and acknowledge.
// A new request is taken once it is seen high through the synchronizer, the
// access is done in that cycle, and acknowledge stays high with the response held
// until the request falls. A request that is high when the core leaves reset, or
// that rises in the first cycles after it, belongs to an access cut by the reset: it
// gets an error acknowledge and is never executed, so the access ends even when the
// pclk side never saw the reset.
module kvb_regs
  import kvb_pkg::*;
#(
  parameter int CONTEXTS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        enable,
  output logic        credit_load,
  output logic [7:0]  k_credit_count,
  output logic [7:0]  v_credit_count,
  output logic [7:0]  rescale_credit_count,
  output logic [3:0]  arcache_setting,
  output logic [2:0]  arprot_setting,
  input  logic        set_axi_resp,
  input  logic        set_axi_stray,
  input  logic        set_return_tag,
  input  logic        set_score_value,
  input  logic        idle,
  input  logic [7:0]  descriptor_count,
  input  logic [2:0]  page_count,
  input  logic        page_retired
);

  logic        request_sync;
  logic        armed;
  logic        access;
  logic        stale;
  logic [5:0]  settle_count;
  logic        armable;
  logic        settled;
  logic        write_access;
  logic [9:0]  word;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [31:0] retired;
  logic        address_valid;
  logic [31:0] read_data;

  kvb_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .in    (request),
    .out   (request_sync)
  );

  // Handshake
  assign access = armed & request_sync & ~acknowledge;
  assign stale = settled & ~armed & request_sync & ~acknowledge;
  assign write_access = access & request_write;

  // The handshake arms only 16 cycles after the reset, once the request has been
  // seen low. The pclk side raises the request at the first pclk edge of an access,
  // up to a pclk period after its setup began, so an access whose setup phase a short
  // reset fell into may raise it up to about 10 cycles after the core left reset. A
  // reset that the pclk side saw holds off new requests for about 20 cycles, so those
  // are never refused.
  // A request still unarmed after 40 cycles gets the error acknowledge. By then the
  // pclk side has sampled any response that it took from an acknowledge before the
  // reset (three pclk edges at most), so the error response never changes under it.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
      armable <= 1'b0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
      armable <= armable | settle_count == 6'd14;
      settled <= settle_count == 6'd38;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (armable && !request_sync) begin
        armed <= 1'b1;
      end
      if (access || stale) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Address decode
  assign word = request_address[11:2];

  always_comb begin
    address_valid = 1'b1;
    read_data = 32'd0;
    case (word)
      REG_CTRL[11:2]: begin
        read_data = {31'd0, enable};
      end
      REG_STATUS[11:2]: begin
        read_data = {23'd0, idle, 4'd0, status};
      end
      REG_CREDITS[11:2]: begin
        read_data = {8'd0, rescale_credit_count, v_credit_count, k_credit_count};
      end
      REG_AXI_ATTR[11:2]: begin
        read_data = {25'd0, arprot_setting, arcache_setting};
      end
      REG_QUEUE[11:2]: begin
        read_data = {21'd0, page_count, descriptor_count};
      end
      REG_RETIRED[11:2]: begin
        read_data = retired;
      end
      REG_CONFIG[11:2]: begin
        read_data = {16'd0, VERSION, 4'd0, 4'(CONTEXTS)};
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= read_data;
      response_error <= ~address_valid;
    end else if (stale) begin
      response_rdata <= 32'd0;
      response_error <= 1'b1;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      k_credit_count <= 8'd16;
      v_credit_count <= 8'd16;
      rescale_credit_count <= 8'd16;
      arcache_setting <= 4'h3;
      arprot_setting <= 3'd0;
    end else if (write_access) begin
      if (word == REG_CTRL[11:2]) begin
        enable <= request_wdata[0];
      end
      if (word == REG_CREDITS[11:2]) begin
        k_credit_count <= request_wdata[7:0];
        v_credit_count <= request_wdata[15:8];
        rescale_credit_count <= request_wdata[23:16];
      end
      if (word == REG_AXI_ATTR[11:2]) begin
        arcache_setting <= request_wdata[3:0];
        arprot_setting <= request_wdata[6:4];
      end
    end
  end

  // Sticky status, a set in the same cycle as a clear wins
  assign status_set = {set_score_value, set_return_tag, set_axi_stray, set_axi_resp};
  assign status_clear = (write_access && word == REG_STATUS[11:2]) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Credit counters load only while disabled and drained, so that a disable during
  // traffic never hands out credits that the engines still hold.
  assign credit_load = ~enable & idle;

  // Retired pages
  always_ff @(posedge clk) begin
    if (reset) begin
      retired <= 32'd0;
    end else if (page_retired) begin
      retired <= retired + 32'd1;
    end
  end

  // The response changes only while acknowledge is low, so the pclk side never
  // samples it as it changes.
  response_under_low_acknowledge: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    access || stale |-> !acknowledge);

endmodule
