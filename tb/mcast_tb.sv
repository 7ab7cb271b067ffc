`timescale 1ns/1ps

module mcast_tb;

  import mcast_pkg::*;

  // BENCH CONSTANTS
  localparam int RESET_CYCLES = 20;
  localparam int READY_AFTER_RELEASE = 22;   // two synchronizer stages, four stretch cycles, LINK_READY_DELAY
  localparam int MAX_TILES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int DRAIN_LIMIT = 10;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_LINK_ERR = 12'h014;
  localparam logic [11:0] ADDR_MASK0 = 12'h020;
  localparam logic [11:0] ADDR_MASK1 = 12'h024;
  localparam logic [11:0] ADDR_COUNT0 = 12'h028;
  localparam logic [11:0] ADDR_COUNT1 = 12'h02C;
  localparam logic [11:0] ADDR_ISSUED = 12'h030;
  localparam logic [11:0] ADDR_STALL = 12'h040;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam logic [3:0] IR_BIST_START = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1AC7_0001;

  // SET STATES
  localparam logic [1:0] SET_EMPTY = 2'd0;
  localparam logic [1:0] SET_FULL = 2'd2;
  localparam logic [1:0] SET_DRAINING = 2'd3;

  typedef struct packed {
    logic [15:0]         tile;
    logic [TAG_W-1:0]    tag;
    logic                last;
    logic [4:0]          bytes;
    logic [FLIT_W-1:0]   data;
  } flit_t;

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
  logic                               trst_n = 1'b0;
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

  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  bit finished = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  // CLOCKS
  // Cycle c is the time after the c-th rising edge of clk. The axi_clk edges are the even ones,
  // so axi_phase is high in odd cycles. Every bench input changes at a falling edge of clk.
  int cycle = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #7.3;
    forever begin
      #10.0 tck = ~tck;
    end
  end

  always @(negedge clk) begin
    axi_phase <= cycle[0];
  end

  // FAILURE REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endfunction

  int watchdog_limit = 400000;

  always @(negedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // BENCH MODEL OF THE BROADCASTER
  flit_t       expected [NUM_CORES][$];
  logic [15:0] mask_shadow [2];
  logic        enable_shadow = 1'b0;
  int          fill_set = 0;
  int          tag_next = 0;
  logic [127:0] tile_groups [$];
  bit          dropping = 1'b0;
  bit          overflow_expected = 1'b0;
  int          tiles_closed = 0;
  int          issued_expected = 0;
  int          set_count [2];

  int          tile_packets [MAX_TILES];
  int          tile_close [MAX_TILES];
  int          tile_first [MAX_TILES];
  int          tile_end [MAX_TILES];
  logic [15:0] tile_mask [MAX_TILES];
  bit          tile_lost [MAX_TILES];
  int          first_tile_of_epoch = 0;

  function automatic void packet_bytes(input logic [127:0] group, ref byte unsigned stream [$]);
    logic [15:0] bitmap;
    for (int i = 0; i < GROUP_BYTES; i++) begin
      bitmap[i] = group[8*i +: 8] != 8'h00;
    end
    stream.push_back(bitmap[7:0]);
    stream.push_back(bitmap[15:8]);
    for (int i = 0; i < GROUP_BYTES; i++) begin
      if (bitmap[i]) begin
        stream.push_back(group[8*i +: 8]);
      end
    end
  endfunction

  function automatic void close_tile(input bit cut);
    byte unsigned stream [$];
    flit_t flits [$];
    flit_t flit;
    int id;
    logic [15:0] mask;

    id = tiles_closed;
    mask = mask_shadow[fill_set];
    foreach (tile_groups[g]) begin
      packet_bytes(tile_groups[g], stream);
    end

    // flits of 18 bytes, last one padded
    for (int start = 0; start < stream.size(); start += FLIT_BYTES) begin
      flit = '0;
      flit.tile = 16'(id);
      flit.tag = TAG_W'(tag_next);
      for (int b = 0; b < FLIT_BYTES && start + b < stream.size(); b++) begin
        flit.data[8*b +: 8] = stream[start + b];
        flit.bytes = 5'(b + 1);
      end
      flit.last = start + FLIT_BYTES >= stream.size();
      flits.push_back(flit);
    end

    for (int n = 0; n < NUM_CORES; n++) begin
      if (mask[n]) begin
        foreach (flits[f]) begin
          expected[n].push_back(flits[f]);
        end
      end
    end

    if (id < MAX_TILES) begin
      tile_packets[id] = tile_groups.size();
      tile_close[id] = cycle;
      tile_first[id] = -1;
      tile_end[id] = -1;
      tile_mask[id] = mask;
      tile_lost[id] = 1'b0;
    end
    if (mask != 16'h0000) begin
      issued_expected += tile_groups.size();
    end
    set_count[fill_set] = tile_groups.size();
    if (cut) begin
      overflow_expected = 1'b1;
    end
    tile_groups.delete();
    tiles_closed++;
    tag_next = (tag_next + 1) % 8;
    fill_set ^= 1;
  endfunction

  function automatic void take_group(input logic [127:0] data, input logic last);
    if (dropping) begin
      if (last) begin
        dropping = 1'b0;
      end
      return;
    end
    tile_groups.push_back(data);
    if (last) begin
      close_tile(1'b0);
    end else if (tile_groups.size() == SET_PACKETS) begin
      close_tile(1'b1);
      dropping = 1'b1;
    end
  endfunction

  function automatic void clear_model();
    for (int n = 0; n < NUM_CORES; n++) begin
      expected[n].delete();
    end
    for (int t = first_tile_of_epoch; t < tiles_closed && t < MAX_TILES; t++) begin
      tile_lost[t] = 1'b1;
    end
    first_tile_of_epoch = tiles_closed;
    mask_shadow[0] = '0;
    mask_shadow[1] = '0;
    enable_shadow = 1'b0;
    fill_set = 0;
    tag_next = 0;
    tile_groups.delete();
    dropping = 1'b0;
    overflow_expected = 1'b0;
    issued_expected = 0;
    set_count[0] = 0;
    set_count[1] = 0;
  endfunction

  // INGRESS DRIVER
  logic [127:0] ingress_data [$];
  bit           ingress_last [$];
  int           ingress_gap_pct = 0;
  bit           ingress_sent_valid = 1'b0;
  bit           ingress_seen_ready = 1'b0;
  int           groups_taken = 0;
  int           ready_low_while_offered = 0;

  function automatic logic [127:0] make_group(input int density_pct);
    logic [127:0] group;
    group = '0;
    for (int i = 0; i < GROUP_BYTES; i++) begin
      if ($urandom_range(99, 0) < density_pct) begin
        group[8*i +: 8] = 8'($urandom_range(255, 1));
      end
    end
    return group;
  endfunction

  function automatic void queue_tile(input int groups, input int density_pct, input bit with_last);
    for (int g = 0; g < groups; g++) begin
      ingress_data.push_back(make_group(density_pct));
      ingress_last.push_back(with_last && g == groups - 1);
    end
  endfunction

  function automatic void queue_group(input logic [127:0] data, input bit last);
    ingress_data.push_back(data);
    ingress_last.push_back(last);
  endfunction

  // CORE MODELS
  // consume_mode: 0 frees a flit in the cycle it arrives, 1 frees one with consume_pct chance per cycle,
  // 2 frees one every consume_period cycles, 3 holds every flit.
  int  core_depth [NUM_CORES];
  int  core_used [NUM_CORES];
  int  core_pending [NUM_CORES];
  int  consume_mode [NUM_CORES];
  int  consume_pct [NUM_CORES];
  int  consume_period [NUM_CORES];
  int  extra_credits [NUM_CORES];
  bit  core_ready_seen [NUM_CORES];
  bit  core_mid_tile [NUM_CORES];
  int  flits_seen [NUM_CORES];
  bit  check_contiguous = 1'b0;

  function automatic void set_cores(input int depth, input int mode, input int pct, input int period);
    for (int n = 0; n < NUM_CORES; n++) begin
      core_depth[n] = depth;
      consume_mode[n] = mode;
      consume_pct[n] = pct;
      consume_period[n] = period;
    end
  endfunction

  // RESET TRACKING
  int reset_assert_cycle = -1000;
  int reset_release_cycle = -1000;
  bit in_reset = 1'b1;
  int link_ready_rise = -1;

  // AXI MONITOR STATE
  // Even cycles follow an axi_clk edge. Snapshots taken in odd cycles hold what the slave sees at the next edge.
  int  enable_settle_cycle = 0;
  bit  bist_running = 1'b0;
  bit  snap_awvalid;
  bit  snap_arvalid;
  bit  snap_bready;
  bit  snap_rready;
  logic snap_awready;
  logic snap_wready;
  logic snap_arready;
  logic snap_bvalid;
  logic snap_rvalid;
  logic [31:0] snap_rdata;
  logic [2:0] snap_ready_bits;
  int  writes_open = 0;
  int  reads_open = 0;

  // PER-CYCLE CHECKS, INGRESS AND CORES
  flit_t want;

  always @(negedge clk) begin
    if (!finished) begin
      cycle_step();
    end
  end

  function automatic void cycle_step();
    bit ingress_took;
    logic [FLIT_W-1:0] data;
    logic [4:0] bytes;
    logic [TAG_W-1:0] tag;

    // link flits
    for (int n = 0; n < NUM_CORES; n++) begin
      if (link_valid[n] === 1'b1 && cycle > reset_assert_cycle + 1 && !(in_reset && cycle <= reset_assert_cycle + 2)) begin
        if (link_ready[n] !== 1'b1) begin
          fail($sformatf("core %0d: flit while link_ready is low", n));
        end
        if (core_used[n] >= core_depth[n]) begin
          fail($sformatf("core %0d: flit with no free buffer slot (depth %0d)", n, core_depth[n]));
        end
        core_used[n]++;
        flits_seen[n]++;
        data = link_data[FLIT_W*n +: FLIT_W];
        bytes = link_bytes[LINK_BYTES_W*n +: LINK_BYTES_W];
        tag = link_tag[TAG_W*n +: TAG_W];
        if (expected[n].size() == 0) begin
          fail($sformatf("core %0d: unexpected flit data %h bytes %0d last %0d tag %0d", n, data, bytes, link_last[n], tag));
        end else begin
          want = expected[n].pop_front();
          if (data !== want.data || bytes !== want.bytes || link_last[n] !== want.last || tag !== want.tag) begin
            fail($sformatf("core %0d tile %0d: got data %h bytes %0d last %0d tag %0d, expected data %h bytes %0d last %0d tag %0d",
                           n, want.tile, data, bytes, link_last[n], tag, want.data, want.bytes, want.last, want.tag));
          end
          if (want.tile < MAX_TILES) begin
            if (tile_first[want.tile] < 0) begin
              tile_first[want.tile] = cycle;
            end
            if (want.last && cycle > tile_end[want.tile]) begin
              tile_end[want.tile] = cycle;
            end
          end
          core_mid_tile[n] = !want.last;
        end
      end else if (check_contiguous && core_mid_tile[n] && !in_reset) begin
        fail($sformatf("core %0d: gap inside a tile with no backpressure", n));
        core_mid_tile[n] = 1'b0;
      end
    end

    // reset entry and exit
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_assert_cycle = cycle;
        clear_model();
      end
      ingress_sent_valid = 1'b0;
    end else if (in_reset && rst_n === 1'b1) begin
      in_reset = 1'b0;
      reset_release_cycle = cycle;
      link_ready_rise = -1;
    end

    // outputs held in reset
    if (in_reset && cycle >= reset_assert_cycle + 2) begin
      if (link_valid !== '0) fail("link_valid not low in reset");
      if (link_ready !== '0) fail("link_ready not low in reset");
      if (act_ready !== 1'b0) fail("act_ready not low in reset");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("AXI ready not low in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid in reset");
    end

    // link_ready rises together at a fixed time
    if (!in_reset) begin
      if (link_ready_rise < 0) begin
        if (link_ready !== '0 && link_ready !== '1) begin
          fail($sformatf("link_ready rises apart: %b", link_ready));
        end else if (link_ready === '1) begin
          link_ready_rise = cycle;
          if (cycle - reset_release_cycle != READY_AFTER_RELEASE) begin
            fail($sformatf("link_ready rose %0d cycles after rst_n, expected %0d", cycle - reset_release_cycle, READY_AFTER_RELEASE));
          end
        end
      end else if (link_ready !== '1) begin
        fail($sformatf("link_ready fell outside reset: %b", link_ready));
      end
    end

    // ingress handshake at the edge just passed
    ingress_took = ingress_sent_valid && ingress_seen_ready && !in_reset;
    if (ingress_took) begin
      groups_taken++;
      take_group(ingress_data[0], ingress_last[0]);
      void'(ingress_data.pop_front());
      void'(ingress_last.pop_front());
    end
    if (!in_reset && enable_shadow == 1'b0 && act_ready === 1'b1 && cycle > enable_settle_cycle) begin
      fail("act_ready high with CTRL.ENABLE clear");
    end
    if (bist_running && act_ready === 1'b1) begin
      fail("act_ready high while memory BIST runs");
    end
    if (ingress_sent_valid && act_ready !== 1'b1) begin
      ready_low_while_offered++;
    end
    ingress_seen_ready = act_ready === 1'b1;
    if (ingress_data.size() > 0 && !in_reset && (ingress_sent_valid && !ingress_took || $urandom_range(99, 0) >= ingress_gap_pct)) begin
      act_valid = 1'b1;
      act_data = ingress_data[0];
      act_last = ingress_last[0];
    end else begin
      act_valid = 1'b0;
      act_data = make_group(50);
      act_last = $urandom_range(1, 0);
    end
    ingress_sent_valid = act_valid;

    // core buffers and credits
    for (int n = 0; n < NUM_CORES; n++) begin
      if (link_ready[n] !== 1'b1) begin
        core_ready_seen[n] = 1'b0;
        core_used[n] = 0;
        core_pending[n] = 0;
        core_mid_tile[n] = 1'b0;
        link_credit[n] = 1'b0;
      end else begin
        if (!core_ready_seen[n]) begin
          core_ready_seen[n] = 1'b1;
          core_pending[n] = core_depth[n] - core_used[n];
        end
        if (core_used[n] > 0) begin
          case (consume_mode[n])
            0: begin
              core_used[n]--;
              core_pending[n]++;
            end
            1: begin
              if ($urandom_range(99, 0) < consume_pct[n]) begin
                core_used[n]--;
                core_pending[n]++;
              end
            end
            2: begin
              if (cycle % consume_period[n] == 0) begin
                core_used[n]--;
                core_pending[n]++;
              end
            end
            default: ;
          endcase
        end
        if (extra_credits[n] > 0) begin
          link_credit[n] = 1'b1;
          extra_credits[n]--;
        end else if (core_pending[n] > 0) begin
          link_credit[n] = 1'b1;
          core_pending[n]--;
        end else begin
          link_credit[n] = 1'b0;
        end
      end
    end

    axi_monitor();
  endfunction

  // AXI MONITOR
  function automatic void axi_monitor();
    if (in_reset) begin
      writes_open = 0;
      reads_open = 0;
      snap_awvalid = 1'b0;
      snap_arvalid = 1'b0;
      snap_bvalid = 1'b0;
      snap_rvalid = 1'b0;
      return;
    end
    if (cycle[0] == 1'b1) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !==
          {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid} || (snap_rvalid && s_axi_rdata !== snap_rdata)) begin
        if (cycle > reset_release_cycle + 2) begin
          fail("AXI outputs changed at a clk edge with no axi_clk edge");
        end
      end
      snap_awvalid = s_axi_awvalid && s_axi_wvalid;
      snap_arvalid = s_axi_arvalid;
      snap_bready = s_axi_bready;
      snap_rready = s_axi_rready;
      return;
    end

    // handshakes at the edge just passed
    if (snap_awvalid && snap_awready === 1'b1) begin
      writes_open++;
      if (writes_open > 1) fail("a second write accepted before the first response");
    end
    if (snap_bvalid === 1'b1 && snap_bready) begin
      writes_open--;
    end else if (snap_bvalid === 1'b1 && s_axi_bvalid !== 1'b1) begin
      fail("bvalid fell before bready");
    end
    if (snap_arvalid && snap_arready === 1'b1) begin
      reads_open++;
      if (reads_open > 1) fail("a second read accepted before the first response");
    end
    if (snap_rvalid === 1'b1 && snap_rready) begin
      reads_open--;
    end else if (snap_rvalid === 1'b1 && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== snap_rdata)) begin
      fail("rvalid or rdata changed before rready");
    end

    // outputs after the edge
    if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00) fail("AXI response not OKAY");
    if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write open");
    if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("rvalid with no read open");
    if (s_axi_bvalid !== 1'b1 && s_axi_bvalid !== 1'b0) fail("bvalid unknown");
    if (s_axi_rvalid !== 1'b1 && s_axi_rvalid !== 1'b0) fail("rvalid unknown");
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_arready = s_axi_arready;
    snap_bvalid = s_axi_bvalid;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
  endfunction

  // AXI MASTER
  // Inputs change only in even cycles, just after an axi_clk edge.
  int axi_response_delay = 0;

  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (cycle[0] != 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    bit ready_before;
    int guard;
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b0;
    guard = 0;
    do begin
      ready_before = s_axi_awready === 1'b1;
      axi_edge();
      guard++;
    end while (!ready_before && guard < 2000);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    guard = 0;
    while (s_axi_bvalid !== 1'b1 && guard < 2000) begin
      axi_edge();
      guard++;
    end
    repeat (axi_response_delay > 0 ? $urandom_range(axi_response_delay, 0) : 0) axi_edge();
    s_axi_bready = 1'b1;
    axi_edge();
    s_axi_bready = 1'b0;
    if (guard >= 2000) fail($sformatf("AXI write to %h got no response", address));
    apply_write(address, data, strobes);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit ready_before;
    int guard;
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    guard = 0;
    do begin
      ready_before = s_axi_arready === 1'b1;
      axi_edge();
      guard++;
    end while (!ready_before && guard < 2000);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    guard = 0;
    while (s_axi_rvalid !== 1'b1 && guard < 2000) begin
      axi_edge();
      guard++;
    end
    repeat (axi_response_delay > 0 ? $urandom_range(axi_response_delay, 0) : 0) axi_edge();
    data = s_axi_rdata;
    s_axi_rready = 1'b1;
    axi_edge();
    s_axi_rready = 1'b0;
    if (guard >= 2000) fail($sformatf("AXI read of %h got no response", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & care) !== (value & care)) begin
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, data, value, care));
    end
  endtask

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    case (address)
      ADDR_CTRL: begin
        if (strobes[0]) begin
          if (enable_shadow && !data[0]) begin
            enable_settle_cycle = cycle + 2;
          end
          enable_shadow = data[0];
        end
      end
      ADDR_MASK0: begin
        if (strobes[0]) mask_shadow[0][7:0] = data[7:0];
        if (strobes[1]) mask_shadow[0][15:8] = data[15:8];
      end
      ADDR_MASK1: begin
        if (strobes[0]) mask_shadow[1][7:0] = data[7:0];
        if (strobes[1]) mask_shadow[1][15:8] = data[15:8];
      end
      default: ;
    endcase
  endfunction

  task automatic write_masks(input logic [15:0] mask0, input logic [15:0] mask1);
    axi_write(ADDR_MASK0, {16'h0, mask0});
    axi_write(ADDR_MASK1, {16'h0, mask1});
  endtask

  task automatic set_enable(input bit enable);
    axi_write(ADDR_CTRL, {31'h0, enable});
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDR_STATUS, status);
  endtask

  // TAP DRIVER
  // Inputs change on the falling edge of tck, and tdo is sampled on the rising edge.
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic select);
    case (state)
      TAP_RESET:      return select ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return select ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return select ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return select ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return select ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return select ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return select ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return select ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  bit tap_checked = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_checked) begin
        if (tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
          fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
        end
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input logic select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idle(input int steps);
    logic unused;
    repeat (steps) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_bist_status(output logic [7:0] status);
    logic [63:0] out;
    tap_ir(IR_BIST_STATUS);
    tap_dr(8, 64'h0, out);
    status = out[7:0];
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_block(input int cycles, input bit with_tap, input int release_parity = 0);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    if (with_tap) begin
      trst_n = 1'b0;
    end
    repeat (cycles) @(posedge clk);
    while (cycle[0] != release_parity[0]) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    if (with_tap) begin
      trst_n = 1'b1;
    end
  endtask

  function automatic bit stream_done();
    for (int n = 0; n < NUM_CORES; n++) begin
      if (expected[n].size() != 0) return 1'b0;
    end
    return ingress_data.size() == 0 && !act_valid;
  endfunction

  task automatic wait_drained(input int limit = 200000);
    int start;
    logic [31:0] status;
    start = cycle;
    while (!stream_done() && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!stream_done()) begin
      for (int n = 0; n < NUM_CORES; n++) begin
        if (expected[n].size() != 0) begin
          fail($sformatf("core %0d: %0d flits never arrived, next of tile %0d", n, expected[n].size(), expected[n][0].tile));
        end
      end
      if (ingress_data.size() != 0) fail($sformatf("%0d groups never taken", ingress_data.size()));
      finish_run();
    end
    do begin
      read_status(status);
    end while ((status[1:0] != SET_EMPTY || status[3:2] != SET_EMPTY) && cycle - start < limit);
    if (status[3:0] != 4'h0) fail($sformatf("sets not EMPTY after the drain: STATUS %h", status));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    expect_read(ADDR_ISSUED, issued_expected);
    expect_read(ADDR_ERROR, {28'h0, 1'b0, 1'b0, 1'b0, overflow_expected}, 32'h0000_0001);
  endtask

  task automatic start_up(input bit with_tap = 1'b1);
    tap_checked = 1'b1;
    reset_block(RESET_CYCLES, with_tap);
    wait_cycles(READY_AFTER_RELEASE + 4);
  endtask

  // DRAIN MEASUREMENT
  // A drain is timed from the later of the edge that took the tile's last group and the cycle the
  // previous tile's last flit left, to the cycle its own last flit left.
  function automatic int drain_overhead(input int first_tile, input int last_tile);
    int worst;
    int start;
    worst = -1000;
    for (int t = first_tile; t <= last_tile && t < MAX_TILES; t++) begin
      if (tile_end[t] >= 0 && !tile_lost[t]) begin
        start = tile_close[t];
        if (t > first_tile && tile_end[t - 1] > start) begin
          start = tile_end[t - 1];
        end
        if (tile_end[t] - start - tile_packets[t] > worst) begin
          worst = tile_end[t] - start - tile_packets[t];
        end
      end
    end
    return worst;
  endfunction

  // TESTS
  task automatic test_workload();
    int first;
    int overhead;
    logic [31:0] value;
    set_cores(12, 0, 100, 1);
    start_up();
    write_masks(16'hFFFF, 16'hFFFF);
    set_enable(1'b1);
    check_contiguous = 1'b1;
    first = tiles_closed;
    for (int t = 0; t < 6; t++) begin
      queue_tile(SET_PACKETS, 100, 1'b1);
    end
    wait_drained();
    check_contiguous = 1'b0;
    overhead = drain_overhead(first, tiles_closed - 1);
    $display("FIGURE drain_overhead_cycles %0d", overhead);
    if (overhead > DRAIN_LIMIT) begin
      fail($sformatf("drain overhead %0d cycles, limit %0d", overhead, DRAIN_LIMIT));
    end
    check_counters();
    for (int n = 0; n < NUM_CORES; n++) begin
      expect_read(ADDR_STALL + 12'(4 * n), 32'h0);
    end
  endtask

  task automatic random_traffic(input int batches);
    logic [15:0] masks [2];
    int tiles;
    int length;
    int density;
    for (int n = 0; n < NUM_CORES; n++) begin
      core_depth[n] = $urandom_range(31, 2);
      consume_mode[n] = $urandom_range(2, 0);
      consume_pct[n] = $urandom_range(100, 10);
      consume_period[n] = $urandom_range(6, 1);
    end
    ingress_gap_pct = $urandom_range(40, 0);
    axi_response_delay = 3;
    start_up();
    for (int b = 0; b < batches; b++) begin
      for (int s = 0; s < 2; s++) begin
        case ($urandom_range(5, 0))
          0: masks[s] = 16'h0000;
          1: masks[s] = 16'hFFFF;
          default: masks[s] = 16'($urandom);
        endcase
      end
      write_masks(masks[0], masks[1]);
      if (!enable_shadow) set_enable(1'b1);
      tiles = $urandom_range(4, 1);
      for (int t = 0; t < tiles; t++) begin
        length = $urandom_range(3) == 0 ? $urandom_range(8, 1) : $urandom_range(160, 1);
        case ($urandom_range(4, 0))
          0: density = 0;
          1: density = 100;
          default: density = $urandom_range(100, 0);
        endcase
        queue_tile(length, density, 1'b1);
      end
      wait_drained();
      check_counters();
    end
  endtask

  initial begin
    mask_shadow[0] = '0;
    mask_shadow[1] = '0;
    set_count[0] = 0;
    set_count[1] = 0;
    for (int n = 0; n < NUM_CORES; n++) begin
      core_depth[n] = 8;
      core_used[n] = 0;
      core_pending[n] = 0;
      consume_mode[n] = 0;
      consume_pct[n] = 100;
      consume_period[n] = 1;
      extra_credits[n] = 0;
      core_ready_seen[n] = 1'b0;
      core_mid_tile[n] = 1'b0;
      flits_seen[n] = 0;
    end
    #2;
    case (test_name)
      "workload": test_workload();
      "random": random_traffic(6);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
