// APB slave in pclk, reaching the core registers by a four-phase handshake.
// An access is taken from the apb_sel and apb_enable levels, raises request with
// its address and data held, and ends once the synchronized acknowledge is seen,
// with the response sampled then. While the core is in reset, or when it enters
// reset during the access, the access ends at once with an error.
module kvb_apb
  import kvb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic presetn_sync;
  logic rst_n_sync;
  logic acknowledge_sync;
  logic apb_reset;
  logic core_reset;
  logic ready;
  logic access;
  logic status_access;

  // Synchronizers
  kvb_sync u_presetn_sync (
    .clk   (pclk),
    .reset (1'b0),
    .in    (presetn),
    .out   (presetn_sync)
  );

  kvb_sync u_rst_n_sync (
    .clk   (pclk),
    .reset (1'b0),
    .in    (rst_n),
    .out   (rst_n_sync)
  );

  kvb_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  assign apb_reset = ~presetn_sync;
  assign core_reset = ~rst_n_sync;

  // Access decode
  assign access = apb_sel & apb_enable & ~ready;
  assign status_access = apb_addr[11:2] == REG_APB_STATUS[11:2];

  // Handshake and response
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready <= 1'b0;
      if (request) begin
        if (core_reset || acknowledge_sync) begin
          request <= 1'b0;
          ready <= 1'b1;
        end
      end else if (access) begin
        if (status_access || core_reset) begin
          ready <= 1'b1;
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (request && acknowledge_sync && !core_reset) begin
      apb_rdata <= response_rdata;
      apb_slverr <= response_error;
    end else begin
      apb_rdata <= (status_access && !request) ? {31'd0, core_reset} : 32'd0;
      apb_slverr <= request | ~status_access;
    end
  end

  // Request fields follow the bus until the request rises
  always_ff @(posedge pclk) begin
    if (!request) begin
      request_address <= apb_addr;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  assign apb_ready = ready & presetn;

endmodule
