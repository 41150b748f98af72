module kvb
  import kvb_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,

  // Page descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // K stream
  output logic         k_valid,
  output logic [511:0] k_data,
  output logic [2:0]   k_context,
  output logic [1:0]   k_tile,
  output logic         k_first,
  output logic         k_last,
  output logic         k_error,
  input  logic         k_credit,

  // V stream
  output logic         v_valid,
  output logic [511:0] v_data,
  output logic [2:0]   v_context,
  output logic [1:0]   v_tile,
  output logic         v_first,
  output logic         v_last,
  output logic         v_last_page,
  output logic         v_error,
  input  logic         v_credit,

  // Rescale rows
  output logic         rescale_valid,
  output logic [2:0]   rescale_context,
  output logic [1:0]   rescale_tile,
  output logic [3:0]   rescale_row,
  output logic [95:0]  rescale_data,
  input  logic         rescale_credit,

  // Score return
  input  logic         score_valid,
  output logic         score_ready,
  input  logic [95:0]  score_data,

  // APB
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BANKS = 8;

  logic                                core_reset;
  logic                                rst_n_sync;
  logic                                port_enable;

  // APB side
  logic                                request;
  logic [11:0]                         request_address;
  logic                                request_write;
  logic [31:0]                         request_wdata;
  logic                                acknowledge;
  logic [31:0]                         response_rdata;
  logic                                response_error;

  // Registers
  logic                                enable;
  logic                                credit_load;
  logic                                credits_drained;
  logic                                rescale_drained;
  logic [7:0]                          k_credit_count;
  logic [7:0]                          v_credit_count;
  logic [7:0]                          rescale_credit_count;
  logic [3:0]                          arcache_setting;
  logic [2:0]                          arprot_setting;
  logic                                set_axi_resp;
  logic                                set_axi_stray;
  logic                                set_return_tag;
  logic                                set_score_value;
  logic                                idle;
  logic [7:0]                          descriptor_count;
  logic [2:0]                          page_count;
  logic                                page_retired;

  // Descriptors and fill
  logic                                desc_ready_q;
  logic                                desc_ready_port;
  logic                                head_valid;
  logic [63:0]                         head_descriptor;
  logic                                pop;
  logic                                slot_free;
  logic [1:0]                          tail_slot;
  logic                                reserve;
  logic [1:0]                          reserve_tiles;
  logic                                reserve_first_page;
  logic                                reserve_last_page;
  logic                                axi_arvalid_q;
  logic                                axi_rready_q;
  logic                                write_request;
  logic                                write_half;
  logic [1:0]                          write_slot;
  logic [4:0]                          write_beat;
  logic [511:0]                        write_data;
  logic                                write_error;
  logic                                write_grant;
  logic                                reads_outstanding;

  // Ring
  logic [SLOTS-1:0]                    slot_startable;
  logic [SLOTS-1:0][1:0]               slot_tiles;
  logic [SLOTS-1:0]                    slot_first_page;
  logic [SLOTS-1:0]                    slot_last_page;
  logic [SLOTS-1:0][5:0]               k_landed;
  logic [SLOTS-1:0][5:0]               v_landed;
  logic [SLOTS-1:0]                    k_landing;
  logic [SLOTS-1:0]                    v_landing;
  logic [SLOTS-1:0]                    k_error_mark;
  logic [SLOTS-1:0]                    v_error_mark;

  // Passes
  logic                                k_start;
  logic [CONTEXT_BITS-1:0]             k_start_context;
  logic [1:0]                          k_start_slot;
  logic [1:0]                          k_start_tile;
  logic                                k_start_first_page;
  logic                                k_start_last_page;
  logic                                k_pass_done;
  logic [1:0]                          k_pass_slot;
  logic                                v_start;
  logic [CONTEXT_BITS-1:0]             v_start_context;
  logic                                v_pass_done;
  logic [1:0]                          v_pass_slot;

  // Grants
  logic                                k_grant;
  logic                                k_pair;
  logic [5:0]                          k_row;
  logic [CONTEXT_BITS-1:0]             k_grant_context;
  logic [1:0]                          k_grant_tile;
  logic                                k_grant_first;
  logic                                k_grant_last;
  logic                                k_grant_error;
  logic                                v_grant;
  logic                                v_pair;
  logic [5:0]                          v_row;
  logic [CONTEXT_BITS-1:0]             v_grant_context;
  logic [1:0]                          v_grant_tile;
  logic                                v_grant_first;
  logic                                v_grant_last;
  logic                                v_grant_error;
  logic                                v_grant_last_page;

  // Contexts
  logic [CONTEXTS-1:0][1:0]            context_slot;
  logic [CONTEXTS-1:0][1:0]            context_tile;
  logic [CONTEXTS-1:0]                 context_first_page;
  logic [CONTEXTS-1:0]                 context_last_page;
  logic [CONTEXTS-1:0]                 context_row_ready;
  logic [CONTEXTS-1:0]                 context_eligible;
  logic [CONTEXTS-1:0][95:0]           context_read_data;
  logic                                context_release;
  logic [CONTEXT_BITS-1:0]             release_context;

  // Returns and rescale rows
  logic                                return_valid;
  logic [CONTEXT_BITS-1:0]             return_context;
  logic [1:0]                          return_tile;
  logic [3:0]                          return_row;
  logic                                return_first_page;
  logic [31:0]                         return_max;
  logic [31:0]                         return_sum;
  logic                                update_valid;
  logic [CONTEXT_BITS-1:0]             update_context;
  logic [1:0]                          update_tile;
  logic [3:0]                          update_row;
  logic [95:0]                         update_data;
  logic [3:0]                          read_row;
  logic [CONTEXT_BITS-1:0]             send_context;
  logic                                row_sent;
  logic                                rows_finished;
  logic                                score_ready_q;
  logic                                rescale_valid_q;

  // Banks and streams
  logic [BANKS-1:0]                    bank_enable;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][5:0]               bank_address;
  logic [BANKS-1:0][255:0]             bank_write_data;
  logic [BANKS-1:0][255:0]             bank_read_data;
  logic                                k_valid_q;
  logic                                v_valid_q;

  // Core reset
  kvb_sync u_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .in    (rst_n),
    .out   (rst_n_sync)
  );

  assign core_reset = !rst_n_sync;

  // Registers
  kvb_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n           (rst_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  kvb_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_regs (
    .clk                  (clk),
    .reset                (core_reset),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .enable               (enable),
    .credit_load          (credit_load),
    .k_credit_count       (k_credit_count),
    .v_credit_count       (v_credit_count),
    .rescale_credit_count (rescale_credit_count),
    .arcache_setting      (arcache_setting),
    .arprot_setting       (arprot_setting),
    .set_axi_resp         (set_axi_resp),
    .set_axi_stray        (set_axi_stray),
    .set_return_tag       (set_return_tag),
    .set_score_value      (set_score_value),
    .idle                 (idle),
    .descriptor_count     (descriptor_count),
    .page_count           (page_count),
    .page_retired         (page_retired)
  );

  // Descriptors and fill
  kvb_desc_queue u_desc_queue (
    .clk             (clk),
    .reset           (core_reset),
    .enable          (enable),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready_q    (desc_ready_q),
    .desc_ready_port (desc_ready_port),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .pop             (pop),
    .count           (descriptor_count)
  );

  kvb_fill u_fill (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .head_valid         (head_valid),
    .head_descriptor    (head_descriptor),
    .pop                (pop),
    .slot_free          (slot_free),
    .tail_slot          (tail_slot),
    .reserve            (reserve),
    .reserve_tiles      (reserve_tiles),
    .reserve_first_page (reserve_first_page),
    .reserve_last_page  (reserve_last_page),
    .axi_arvalid_q      (axi_arvalid_q),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arid           (axi_arid),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready_q       (axi_rready_q),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .arcache_setting    (arcache_setting),
    .arprot_setting     (arprot_setting),
    .write_request      (write_request),
    .write_half         (write_half),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_data         (write_data),
    .write_error        (write_error),
    .write_grant        (write_grant),
    .set_axi_resp       (set_axi_resp),
    .set_axi_stray      (set_axi_stray),
    .reads_outstanding  (reads_outstanding)
  );

  // Ring
  kvb_ring u_ring (
    .clk                (clk),
    .reset              (core_reset),
    .reserve            (reserve),
    .reserve_tiles      (reserve_tiles),
    .reserve_first_page (reserve_first_page),
    .reserve_last_page  (reserve_last_page),
    .slot_free          (slot_free),
    .tail_slot          (tail_slot),
    .write_grant        (write_grant),
    .write_half         (write_half),
    .write_slot         (write_slot),
    .write_error        (write_error),
    .k_pass_done        (k_pass_done),
    .k_done_slot        (k_pass_slot),
    .k_done_tile        (k_grant_tile),
    .v_pass_done        (v_pass_done),
    .v_done_slot        (v_pass_slot),
    .v_done_tile        (v_grant_tile),
    .slot_startable     (slot_startable),
    .slot_tiles         (slot_tiles),
    .slot_first_page    (slot_first_page),
    .slot_last_page     (slot_last_page),
    .k_landed           (k_landed),
    .v_landed           (v_landed),
    .k_landing          (k_landing),
    .v_landing          (v_landing),
    .k_error_mark       (k_error_mark),
    .v_error_mark       (v_error_mark),
    .reads_outstanding  (reads_outstanding),
    .queue_empty        (descriptor_count == 8'd0 && !head_valid),
    .credits_drained    (credits_drained && rescale_drained),
    .page_count         (page_count),
    .page_retired       (page_retired),
    .idle               (idle)
  );

  // Grant
  kvb_grant #(
    .CONTEXTS (CONTEXTS)
  ) u_grant (
    .clk                (clk),
    .reset              (core_reset),
    .credit_load        (credit_load),
    .k_credit_count     (k_credit_count),
    .v_credit_count     (v_credit_count),
    .k_credit           (k_credit),
    .v_credit           (v_credit),
    .credits_drained    (credits_drained),
    .slot_startable     (slot_startable),
    .slot_tiles         (slot_tiles),
    .slot_first_page    (slot_first_page),
    .slot_last_page     (slot_last_page),
    .k_landed           (k_landed),
    .v_landed           (v_landed),
    .k_landing          (k_landing),
    .v_landing          (v_landing),
    .k_error_mark       (k_error_mark),
    .v_error_mark       (v_error_mark),
    .write_request      (write_request),
    .write_half         (write_half),
    .write_pair         (write_beat[0]),
    .write_grant        (write_grant),
    .context_eligible   (context_eligible),
    .context_slot       (context_slot),
    .context_tile       (context_tile),
    .context_last_page  (context_last_page),
    .context_release    (context_release),
    .release_context    (release_context),
    .k_start            (k_start),
    .k_start_context    (k_start_context),
    .k_start_slot       (k_start_slot),
    .k_start_tile       (k_start_tile),
    .k_start_first_page (k_start_first_page),
    .k_start_last_page  (k_start_last_page),
    .k_pass_done        (k_pass_done),
    .k_slot             (k_pass_slot),
    .v_start            (v_start),
    .v_start_context    (v_start_context),
    .v_pass_done        (v_pass_done),
    .v_slot             (v_pass_slot),
    .k_grant            (k_grant),
    .k_pair             (k_pair),
    .k_row              (k_row),
    .k_context          (k_grant_context),
    .k_tile             (k_grant_tile),
    .k_first            (k_grant_first),
    .k_last             (k_grant_last),
    .k_error            (k_grant_error),
    .v_grant            (v_grant),
    .v_pair             (v_pair),
    .v_row              (v_row),
    .v_context          (v_grant_context),
    .v_tile             (v_grant_tile),
    .v_first            (v_grant_first),
    .v_last             (v_grant_last),
    .v_error            (v_grant_error),
    .v_last_page        (v_grant_last_page)
  );

  // Contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    kvb_context u_context (
      .clk                 (clk),
      .reset               (core_reset),
      .test_enable         (scan_en),
      .allocate            (k_start && k_start_context == CONTEXT_BITS'(index)),
      .allocate_slot       (k_start_slot),
      .allocate_tile       (k_start_tile),
      .allocate_first_page (k_start_first_page),
      .allocate_last_page  (k_start_last_page),
      .k_finished          (k_pass_done && k_grant_context == CONTEXT_BITS'(index)),
      .v_started           (v_start && v_start_context == CONTEXT_BITS'(index)),
      .v_finished          (v_pass_done && v_grant_context == CONTEXT_BITS'(index)),
      .released            (context_release && release_context == CONTEXT_BITS'(index)),
      .update_write        (update_valid && update_context == CONTEXT_BITS'(index)),
      .update_row          (update_row),
      .update_data         (update_data),
      .row_sent            (row_sent && send_context == CONTEXT_BITS'(index)),
      .rows_finished       (rows_finished && send_context == CONTEXT_BITS'(index)),
      .read_row            (read_row),
      .read_data           (context_read_data[index]),
      .slot                (context_slot[index]),
      .tile                (context_tile[index]),
      .first_page          (context_first_page[index]),
      .last_page           (context_last_page[index]),
      .row_ready           (context_row_ready[index]),
      .eligible            (context_eligible[index])
    );
  end

  // Score return and rescale rows
  kvb_return #(
    .CONTEXTS (CONTEXTS)
  ) u_return (
    .clk                  (clk),
    .reset                (core_reset),
    .credit_load          (credit_load),
    .score_valid          (score_valid),
    .score_ready          (score_ready_q),
    .score_data           (score_data),
    .k_first_beat         (k_valid_q && k_first),
    .context_tile         (context_tile),
    .context_first_page   (context_first_page),
    .context_row_ready    (context_row_ready),
    .context_read_data    (context_read_data),
    .update_valid         (update_valid),
    .update_context       (update_context),
    .update_row           (update_row),
    .update_data          (update_data),
    .return_valid         (return_valid),
    .return_context       (return_context),
    .return_tile          (return_tile),
    .return_row           (return_row),
    .return_first_page    (return_first_page),
    .return_max           (return_max),
    .return_sum           (return_sum),
    .set_return_tag       (set_return_tag),
    .read_row             (read_row),
    .send_context         (send_context),
    .row_sent             (row_sent),
    .rows_finished        (rows_finished),
    .rescale_credit_count (rescale_credit_count),
    .rescale_credit       (rescale_credit),
    .rescale_drained      (rescale_drained),
    .rescale_valid        (rescale_valid_q),
    .rescale_context      (rescale_context),
    .rescale_tile         (rescale_tile),
    .rescale_row          (rescale_row),
    .rescale_data         (rescale_data)
  );

  kvb_softmax u_softmax (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .return_valid      (return_valid),
    .return_context    (return_context),
    .return_tile       (return_tile),
    .return_row        (return_row),
    .return_first_page (return_first_page),
    .return_max        (return_max),
    .return_sum        (return_sum),
    .update_valid      (update_valid),
    .update_context    (update_context),
    .update_tile       (update_tile),
    .update_row        (update_row),
    .update_data       (update_data),
    .set_score_value   (set_score_value)
  );

  // Banks and read pipelines
  kvb_xbar u_xbar (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .k_grant         (k_grant),
    .k_pair          (k_pair),
    .k_row           (k_row),
    .k_context       (k_grant_context),
    .k_tile          (k_grant_tile),
    .k_first         (k_grant_first),
    .k_last          (k_grant_last),
    .k_error         (k_grant_error),
    .v_grant         (v_grant),
    .v_pair          (v_pair),
    .v_row           (v_row),
    .v_context       (v_grant_context),
    .v_tile          (v_grant_tile),
    .v_first         (v_grant_first),
    .v_last          (v_grant_last),
    .v_error         (v_grant_error),
    .v_last_page     (v_grant_last_page),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .write_half      (write_half),
    .write_slot      (write_slot),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .k_valid_q       (k_valid_q),
    .k_data_q        (k_data),
    .k_context_q     (k_context),
    .k_tile_q        (k_tile),
    .k_first_q       (k_first),
    .k_last_q        (k_last),
    .k_error_q       (k_error),
    .v_valid_q       (v_valid_q),
    .v_data_q        (v_data),
    .v_context_q     (v_context),
    .v_tile_q        (v_tile),
    .v_first_q       (v_first),
    .v_last_q        (v_last),
    .v_error_q       (v_error),
    .v_last_page_q   (v_last_page)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kvb_bank_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  update_tile_matches: assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    update_valid |-> update_tile == context_tile[int'(update_context)]);

  // Score ready
  always_ff @(posedge clk) begin
    if (core_reset) begin
      score_ready_q <= 1'b0;
    end else begin
      score_ready_q <= 1'b1;
    end
  end

  // Handshake outputs are held low while either the pin or the synchronized
  // reset is low: the pin takes them low in the cycle in which the reset
  // asserts, and the synchronized reset keeps them low until the registers
  // behind them have been cleared, however few edges sampled the pin.
  assign port_enable = rst_n && rst_n_sync;
  assign axi_arvalid = axi_arvalid_q && port_enable;
  assign axi_rready = axi_rready_q && port_enable;
  assign desc_ready = desc_ready_port && port_enable;
  assign score_ready = score_ready_q && port_enable;
  assign k_valid = k_valid_q && port_enable;
  assign v_valid = v_valid_q && port_enable;
  assign rescale_valid = rescale_valid_q && port_enable;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
