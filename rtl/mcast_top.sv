// Activation multicast broadcaster: compaction, two stored sets, packet tree and eight port tiles.
module mcast_top
  import mcast_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 axi_phase,

  // INGRESS
  input  logic                                 act_valid,
  output logic                                 act_ready,
  input  logic [GROUP_BYTES*8-1:0]             act_data,
  input  logic                                 act_last,

  // CORE LINKS
  output logic [NUM_CORES-1:0]                 link_valid,
  output logic [NUM_CORES*FLIT_W-1:0]          link_data,
  output logic [NUM_CORES*LINK_BYTES_W-1:0]    link_bytes,
  output logic [NUM_CORES-1:0]                 link_last,
  output logic [NUM_CORES*TAG_W-1:0]           link_tag,
  input  logic [NUM_CORES-1:0]                 link_credit,
  output logic [NUM_CORES-1:0]                 link_ready,

  // AXI4-LITE
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [AXI_ADDR_W-1:0]                s_axi_awaddr,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  output logic [1:0]                           s_axi_bresp,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  input  logic [AXI_ADDR_W-1:0]                s_axi_araddr,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,

  // TEST ACCESS PORT
  input  logic                                 tck,
  input  logic                                 tms,
  input  logic                                 tdi,
  output logic                                 tdo,
  output logic                                 tdo_en,
  input  logic                                 trst_n,

  // SCAN
  input  logic                                 scan_en,
  input  logic [TOP_CHAINS-1:0]                scan_in,
  output logic [TOP_CHAINS-1:0]                scan_out
);

endmodule
