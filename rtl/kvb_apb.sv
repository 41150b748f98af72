// APB slave in pclk, reaching the core registers by a four-phase handshake.
// An access raises request from its setup phase on, with its address and data held,
// and ends once the synchronized acknowledge is seen, with the response sampled then.
// While the core is in reset, or when it enters reset during the access, the access
// ends at once with an error.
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
  logic acknowledged;
  logic apb_reset;
  logic core_reset;
  logic ready;
  logic access;
  logic selected;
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

  // The access ends one edge after the acknowledge is seen, so that a core reset that
  // asserts before the acknowledge reaches pclk is seen no later than the acknowledge,
  // now that the request rises an edge earlier.
  always_ff @(posedge pclk) begin
    acknowledged <= acknowledge_sync;
  end

  assign apb_reset = ~presetn_sync;
  assign core_reset = ~rst_n_sync;

  // Access decode. The request rises on apb_sel alone, because the address and data
  // are valid from the setup phase on, and a core reset that falls between the setup
  // edge and the first access edge then finds the request raised and answers it with
  // an error.
  assign selected = apb_sel & ~ready;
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
        if (core_reset || acknowledged) begin
          request <= 1'b0;
          ready <= 1'b1;
        end
      end else if (access && (status_access || core_reset)) begin
        ready <= 1'b1;
      end else if (selected && !status_access && !core_reset && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (request && acknowledged && !core_reset) begin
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

  // The pin takes apb_ready low as the reset asserts, and the synchronized
  // reset keeps it low until the handshake registers have been cleared.
  assign apb_ready = ready & presetn & presetn_sync;

endmodule
