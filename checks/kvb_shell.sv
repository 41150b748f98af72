// kvb with its data inputs held idle, for the check harnesses

package kvb_shell_pkg;

  // Control outputs, in the order of the shell's control port: the core
  // handshakes, apb_ready, then the other 1-bit outputs
  localparam int CONTROLS = 16;
  localparam int CORE_HANDSHAKES = 7;
  localparam int APB_READY = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "apb_slverr", "v_error", "v_last_page", "v_last", "v_first", "k_error", "k_last", "k_first",
    "apb_ready", "rescale_valid", "v_valid", "k_valid", "score_ready", "desc_ready", "axi_rready", "axi_arvalid"};

endpackage

module kvb_shell
  import kvb_shell_pkg::*;
(
  input  logic                clk,
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                presetn,
  input  logic [11:0]         apb_addr,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [31:0]         apb_wdata,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [CONTROLS-1:0] control,
  output logic [15:0]         scan_out
);

  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rready;
  logic         desc_ready;
  logic         k_valid;
  logic [511:0] k_data;
  logic [2:0]   k_context;
  logic [1:0]   k_tile;
  logic         k_first;
  logic         k_last;
  logic         k_error;
  logic         v_valid;
  logic [511:0] v_data;
  logic [2:0]   v_context;
  logic [1:0]   v_tile;
  logic         v_first;
  logic         v_last;
  logic         v_last_page;
  logic         v_error;
  logic         rescale_valid;
  logic [2:0]   rescale_context;
  logic [1:0]   rescale_tile;
  logic [3:0]   rescale_row;
  logic [95:0]  rescale_data;
  logic         score_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  kvb dut (
    .*,
    .axi_arready    (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axi_rid        (4'd0),
    .desc_valid     (1'b0),
    .desc_data      (64'd0),
    .k_credit       (1'b0),
    .v_credit       (1'b0),
    .rescale_credit (1'b0),
    .score_valid    (1'b0),
    .score_data     (96'd0)
  );

  assign control = {axi_arvalid, axi_rready, desc_ready, score_ready, k_valid, v_valid, rescale_valid,
                    apb_ready, k_first, k_last, k_error, v_first, v_last, v_last_page, v_error, apb_slverr};

endmodule
