module kvb
  import kvb_pkg::*;
#(
  parameter int CONTEXTS = 4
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

endmodule
