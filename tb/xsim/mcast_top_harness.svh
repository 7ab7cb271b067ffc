  import mcast_pkg::*;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_MASK0 = 12'h020;
  localparam logic [11:0] ADDR_MASK1 = 12'h024;
  localparam logic [11:0] ADDR_COUNT0 = 12'h028;
  localparam logic [11:0] ADDR_COUNT1 = 12'h02C;

  // DUT PORTS
  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               axi_phase = 1'b0;
  logic                               act_valid = 1'b0;
  logic                               act_ready;
  logic [GROUP_BYTES*8-1:0]           act_data = '0;
  logic                               act_last = 1'b0;
  logic [NUM_CORES-1:0]               link_valid;
  logic [NUM_CORES*FLIT_W-1:0]        link_data;
  logic [NUM_CORES*LINK_BYTES_W-1:0]  link_bytes;
  logic [NUM_CORES-1:0]               link_last;
  logic [NUM_CORES*TAG_W-1:0]         link_tag;
  logic [NUM_CORES-1:0]               link_credit = '0;
  logic [NUM_CORES-1:0]               link_ready;
  logic                               s_axi_awvalid = 1'b0;
  logic                               s_axi_awready;
  logic [AXI_ADDR_W-1:0]              s_axi_awaddr = '0;
  logic                               s_axi_wvalid = 1'b0;
  logic                               s_axi_wready;
  logic [31:0]                        s_axi_wdata = '0;
  logic [3:0]                         s_axi_wstrb = '0;
  logic                               s_axi_bvalid;
  logic                               s_axi_bready = 1'b0;
  logic [1:0]                         s_axi_bresp;
  logic                               s_axi_arvalid = 1'b0;
  logic                               s_axi_arready;
  logic [AXI_ADDR_W-1:0]              s_axi_araddr = '0;
  logic                               s_axi_rvalid;
  logic                               s_axi_rready = 1'b0;
  logic [31:0]                        s_axi_rdata;
  logic [1:0]                         s_axi_rresp;
  logic                               tck = 1'b0;
  logic                               tms = 1'b1;
  logic                               tdi = 1'b0;
  logic                               tdo;
  logic                               tdo_en;
  logic                               trst_n;                 // set by each bench at time 0
  logic                               scan_en = 1'b0;
  logic [TOP_CHAINS-1:0]              scan_in = '0;
  logic [TOP_CHAINS-1:0]              scan_out;

  mcast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_last      (act_last),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_bytes    (link_bytes),
    .link_last     (link_last),
    .link_tag      (link_tag),
    .link_credit   (link_credit),
    .link_ready    (link_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Cycle c follows the c-th rising edge of clk. axi_phase is high in odd cycles, so the axi_clk
  // edges are the even ones. Inputs change at falling edges of clk, and of tck for the TAP.
  int cycle = 0;
  bit tck_running = 1'b1;

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    axi_phase <= cycle[0];
  end

  initial begin
    #3.3;
    forever begin
      #10.0 tck = tck_running ? ~tck : 1'b0;
    end
  end

  // VERDICT
  int errors = 0;
  string verdict_name;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("%s PASS", verdict_name);
    end else begin
      $display("%s FAIL %0d errors", verdict_name, errors);
    end
    $finish;
  endfunction

  // AXI MASTER
  // Requests start just after an axi_clk edge and end when ready is seen at one.
  localparam int AXI_WAIT = 200;

  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (cycle[0] != 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int wait_edges;
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    wait_edges = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && wait_edges < AXI_WAIT) begin
      axi_edge();
      wait_edges++;
    end
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && wait_edges < AXI_WAIT) begin
      axi_edge();
      wait_edges++;
    end
    axi_edge();
    s_axi_bready = 1'b0;
    if (wait_edges >= AXI_WAIT) fail($sformatf("AXI write to %h not answered", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int wait_edges;
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    wait_edges = 0;
    while (s_axi_arready !== 1'b1 && wait_edges < AXI_WAIT) begin
      axi_edge();
      wait_edges++;
    end
    axi_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && wait_edges < AXI_WAIT) begin
      axi_edge();
      wait_edges++;
    end
    data = s_axi_rdata;
    axi_edge();
    s_axi_rready = 1'b0;
    if (wait_edges >= AXI_WAIT) fail($sformatf("AXI read of %h not answered", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & care) !== (value & care)) begin
      fail($sformatf("register %h reads %h, expected %h under %h", address, data, value, care));
    end
  endtask

  `include "mcast_tap_driver.svh"
