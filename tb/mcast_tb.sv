`timescale 1ns/1ps

module mcast_tb;

  import mcast_pkg::*;

  // BENCH CONSTANTS
  localparam int RESET_CYCLES = 20;
  localparam int READY_AFTER_RELEASE = 22;   // two synchronizer stages, four stretch cycles, LINK_READY_DELAY
  localparam int MAX_TILES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int DRAIN_LIMIT = 10;
  localparam int BIST_CYCLES = 2564;         // from bist_active to done, March C- over 256 words

  // SET SWITCH
  // Cycle counts of the specification's rate table: a drain starts four cycles after its tile's closing
  // group is taken, act_ready rises for the next tile of a set once at most four of its reads remain, and a
  // flit completed by a packet read in cycle x is at the port in cycle x + 8.
  localparam int FILL_TO_READ = 4;
  localparam int READY_READS_LEFT = 4;
  localparam int READ_TO_FLIT = 8;
  localparam int FIRST_FLIT_LIMIT = 10;
  localparam int EARLY_GROUPS = 3;           // ingress register, compactor stage and packer input
  localparam int RATE_TILES = 9;
  localparam int MAX_PART = 16;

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
  logic                               rst_n = 1'b1;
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
  logic                               trst_n = 1'b1;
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

  // POWER-ON RESET
  // Both resets fall just after time 0, ahead of the first clock edge. An edge is needed because the
  // simulator clears an asynchronous-reset flop only on the reset's edge, while the silicon clears it
  // at the level, and a netlist started from all ones would otherwise leave the RTL around it set.
  initial begin
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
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
  // +max_errors=N lets a run that is being diagnosed go on past MAX_ERRORS.
  int error_limit = MAX_ERRORS;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == error_limit) begin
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

  int          tile_packets [MAX_TILES];
  int          tile_close [MAX_TILES];
  int          tile_first [MAX_TILES];
  int          tile_end [MAX_TILES];
  int          tile_first_index [MAX_TILES];
  bit          tile_two_last [MAX_TILES];
  int          tile_take [MAX_TILES];
  logic [15:0] tile_mask [MAX_TILES];
  int          tile_set [MAX_TILES];
  int          tile_hold_start [MAX_TILES];
  int          tile_hold_cycles [MAX_TILES];
  int          tile_early [MAX_TILES];

  // OPEN TILE
  // A tile's first packet may wait at the packer input while its set still drains. act_ready is then low
  // from the cycle in which that packet reaches the packer input, three cycles after its group was taken.
  int          open_take = -1;
  int          open_hold_start = -1;
  int          open_hold_cycles = 0;
  int          open_early = 0;
  bit          open_hold_over = 1'b0;

  // MASK SAMPLE
  // With defer_masks set, a closed tile's flits wait for assign_deferred, so that a test can give the tile
  // the mask that its drain samples after the close.
  bit          defer_masks = 1'b0;
  flit_t       deferred [$];
  int          deferred_tile = -1;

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
    int first_index;
    int held;
    int last_start;
    bit two_last;

    id = tiles_closed;
    mask = mask_shadow[fill_set];
    first_index = -1;
    foreach (tile_groups[g]) begin
      last_start = stream.size();
      held = last_start % FLIT_BYTES;
      packet_bytes(tile_groups[g], stream);
      if (first_index < 0 && (stream.size() >= FLIT_BYTES || g == tile_groups.size() - 1)) begin
        first_index = g;
      end
    end
    two_last = held != 0 && held + stream.size() - last_start > FLIT_BYTES;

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

    if (defer_masks) begin
      deferred = flits;
      deferred_tile = id;
    end else begin
      for (int n = 0; n < NUM_CORES; n++) begin
        if (mask[n]) begin
          foreach (flits[f]) begin
            expected[n].push_back(flits[f]);
          end
        end
      end
      if (mask != 16'h0000) begin
        issued_expected += tile_groups.size();
      end
    end

    if (id < MAX_TILES) begin
      tile_packets[id] = tile_groups.size();
      tile_close[id] = cycle;
      tile_first[id] = -1;
      tile_end[id] = -1;
      tile_first_index[id] = first_index;
      tile_two_last[id] = two_last;
      tile_take[id] = open_take;
      tile_mask[id] = defer_masks ? 16'h0000 : mask;
      tile_set[id] = fill_set;
      tile_hold_start[id] = open_hold_start;
      tile_hold_cycles[id] = open_hold_cycles;
      tile_early[id] = open_early;
    end
    open_take = -1;
    open_hold_start = -1;
    open_hold_cycles = 0;
    open_early = 0;
    open_hold_over = 1'b0;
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
    if (tile_groups.size() == 0) begin
      open_take = cycle;
    end
    tile_groups.push_back(data);
    if (last) begin
      close_tile(1'b0);
    end else if (tile_groups.size() == SET_PACKETS) begin
      close_tile(1'b1);
      dropping = 1'b1;
    end
  endfunction

  function automatic void assign_deferred(input logic [15:0] mask);
    for (int n = 0; n < NUM_CORES; n++) begin
      if (mask[n]) begin
        foreach (deferred[f]) begin
          expected[n].push_back(deferred[f]);
        end
      end
    end
    if (mask != 16'h0000) begin
      issued_expected += tile_packets[deferred_tile];
    end
    tile_mask[deferred_tile] = mask;
    deferred.delete();
    deferred_tile = -1;
  endfunction

  function automatic void clear_model();
    for (int n = 0; n < NUM_CORES; n++) begin
      expected[n].delete();
    end
    mask_shadow[0] = '0;
    mask_shadow[1] = '0;
    enable_shadow = 1'b0;
    fill_set = 0;
    tag_next = 0;
    tile_groups.delete();
    dropping = 1'b0;
    overflow_expected = 1'b0;
    issued_expected = 0;
    open_take = -1;
    open_hold_start = -1;
    open_hold_cycles = 0;
    open_early = 0;
    open_hold_over = 1'b0;
    deferred.delete();
    deferred_tile = -1;
  endfunction

  // INGRESS DRIVER
  logic [127:0] ingress_data [$];
  bit           ingress_last [$];
  int           ingress_gap_pct = 0;
  int           ingress_from = 0;           // no group is offered before this cycle
  bit           ingress_sent_valid = 1'b0;
  bit           ingress_seen_ready = 1'b0;
  int           groups_taken = 0;
  int           ready_low_while_offered = 0;
  int           first_take_cycle = -1;
  int           last_take_cycle = -1;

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
  // 2 frees one every consume_period cycles, 3 holds every flit, 4 frees as 0 but not from pause_from to
  // pause_to.
  int  core_depth [NUM_CORES];
  int  core_used [NUM_CORES];
  int  core_pending [NUM_CORES];
  int  consume_mode [NUM_CORES];
  int  consume_pct [NUM_CORES];
  int  consume_period [NUM_CORES];
  int  extra_credits [NUM_CORES];
  int  pause_from [NUM_CORES];
  int  pause_to [NUM_CORES];
  bit  core_ready_seen [NUM_CORES];
  bit  core_mid_tile [NUM_CORES];
  int  flits_seen [NUM_CORES];
  bit  release_one [NUM_CORES];
  int  flit_due [NUM_CORES];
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
  int reset_assert_cycle = 0;
  int reset_release_cycle = -1000;
  bit in_reset = 1'b1;
  int link_ready_rise = -1;
  int released_at = -1000;
  bit idle_known = 1'b0;
  bit [NUM_CORES-1:0] early_credit = '0;
  logic [11:0] unlisted [8] = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h080, 12'h0FC, 12'h800, 12'hFFC};
  logic [15:0] mask_before_last_write = 16'h00BC;
  int flits_total = 0;

  // AXI MONITOR STATE
  // Even cycles follow an axi_clk edge. Snapshots taken in odd cycles hold what the slave sees at the next edge.
  int          enable_change_cycle = 0;
  logic        enable_before = 1'b0;
  bit          bist_running = 1'b0;
  bit          snap_write_valid;
  bit          snap_awvalid;
  bit          snap_wvalid;
  bit          snap_arvalid;
  bit          snap_bready;
  bit          snap_rready;
  logic [11:0] snap_awaddr;
  logic [31:0] snap_wdata;
  logic [3:0]  snap_wstrb;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_arready;
  logic        snap_bvalid;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  int          writes_open = 0;
  int          reads_open = 0;
  int          write_taken_cycle = -1;
  int          read_taken_cycle = -1;

  // PER-CYCLE CHECKS, INGRESS AND CORES
  flit_t want;

  bit cycle_seeded = 1'b0;

  always @(negedge clk) begin
    if (!cycle_seeded) begin
      void'($urandom(seed + 1));
      cycle_seeded = 1'b1;
    end
    if (!finished) begin
      cycle_step();
    end
  end

  function automatic void check_flit(input int n);
    logic [FLIT_W-1:0] data;
    logic [4:0] bytes;
    logic [TAG_W-1:0] tag;
    if (link_ready[n] !== 1'b1) begin
      fail($sformatf("core %0d: flit while link_ready is low", n));
    end
    if (core_used[n] >= core_depth[n]) begin
      fail($sformatf("core %0d: flit with no free buffer slot (depth %0d)", n, core_depth[n]));
    end
    core_used[n]++;
    flits_seen[n]++;
    if (flit_due[n] > 0) begin
      if (cycle != flit_due[n]) fail($sformatf("core %0d: waiting flit came in cycle %0d, expected %0d", n, cycle, flit_due[n]));
      flit_due[n] = 0;
    end
    data = link_data[FLIT_W*n +: FLIT_W];
    bytes = link_bytes[LINK_BYTES_W*n +: LINK_BYTES_W];
    tag = link_tag[TAG_W*n +: TAG_W];
    if (expected[n].size() == 0) begin
      fail($sformatf("core %0d: unexpected flit data %h bytes %0d last %0d tag %0d", n, data, bytes, link_last[n], tag));
      return;
    end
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
  endfunction

  // The hold starts in the cycle in which the tile's first packet reaches the packer input, holds at most
  // the groups taken early, and is one unbroken stretch of cycles.
  function automatic bit hold_cycle();
    if (open_hold_over || tile_groups.size() > EARLY_GROUPS) return 1'b0;
    if (open_hold_start < 0) return cycle == open_take + 2;
    return cycle == open_hold_start + open_hold_cycles;
  endfunction

  function automatic void cycle_step();
    bit ingress_took;

    // link flits
    for (int n = 0; n < NUM_CORES; n++) begin
      if (link_valid[n] === 1'b1 && !in_reset) begin
        check_flit(n);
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
        idle_known = 1'b0;
        clear_model();
      end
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
    end
    if (in_reset && cycle >= reset_assert_cycle + 4) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) fail("AXI ready not low in reset");
      if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00) fail("AXI response valid in reset");
    end

    // link_ready rises together, 16 cycles after the synchronized reset ends
    if (!in_reset) begin
      if (link_ready_rise < 0) begin
        if (link_ready !== '0 && link_ready !== '1) begin
          fail($sformatf("link_ready rises apart: %b", link_ready));
        end else if (link_ready === '1) begin
          link_ready_rise = cycle;
          if (cycle - reset_release_cycle != READY_AFTER_RELEASE) begin
            fail($sformatf("link_ready rose %0d cycles after rst_n, expected %0d", cycle - reset_release_cycle, READY_AFTER_RELEASE));
          end
        end else if (cycle - reset_release_cycle == READY_AFTER_RELEASE + 1) begin
          fail("link_ready still low");
        end
      end else if (link_ready !== '1) begin
        fail($sformatf("link_ready fell outside reset: %b", link_ready));
      end
    end

    // ingress handshake at the edge just passed
    ingress_took = ingress_sent_valid && ingress_seen_ready && !in_reset;
    if (ingress_took) begin
      groups_taken++;
      if (first_take_cycle < 0) first_take_cycle = cycle;
      last_take_cycle = cycle;
      idle_known = 1'b0;
      take_group(ingress_data[0], ingress_last[0]);
      void'(ingress_data.pop_front());
      void'(ingress_last.pop_front());
    end
    if (!in_reset && act_ready === 1'b1) begin
      if (!(cycle > enable_change_cycle ? enable_shadow : enable_before)) begin
        fail("act_ready high with CTRL.ENABLE clear");
      end
      if (bist_running) begin
        fail("act_ready high while memory BIST is active");
      end
    end
    if (!in_reset && act_ready !== 1'b1 && act_ready !== 1'b0) begin
      fail("act_ready unknown");
    end
    if (!in_reset && !bist_running && act_ready !== 1'b1 && (cycle > enable_change_cycle ? enable_shadow : enable_before) &&
        cycle > enable_change_cycle + 1 && (tile_groups.size() > 0 || dropping || idle_known)) begin
      if (!dropping && tile_groups.size() > 0 && hold_cycle()) begin
        if (open_hold_start < 0) begin
          open_hold_start = cycle;
          open_early = tile_groups.size();
        end
        open_hold_cycles++;
      end else if (dropping) begin
        fail("act_ready low while groups are dropped");
      end else if (idle_known) begin
        fail("act_ready low with both sets EMPTY");
      end else if (open_hold_over) begin
        fail("act_ready low in mid-tile after its hold");
      end else begin
        fail("act_ready low in mid-tile");
      end
    end
    if (act_ready === 1'b1 && open_hold_start >= 0) begin
      open_hold_over = 1'b1;
    end
    if (ingress_sent_valid && act_ready !== 1'b1) begin
      ready_low_while_offered++;
    end
    ingress_seen_ready = act_ready === 1'b1;
    if (in_reset) begin
      ingress_data.delete();
      ingress_last.delete();
    end
    if (ingress_data.size() > 0 && cycle >= ingress_from && (ingress_sent_valid && !ingress_took || $urandom_range(99, 0) >= ingress_gap_pct)) begin
      act_valid = 1'b1;
      act_data = ingress_data[0];
      act_last = ingress_last[0];
    end else begin
      act_valid = 1'b0;
      act_data = make_group(50);
      act_last = $urandom_range(1, 0);
    end
    ingress_sent_valid = act_valid && ingress_data.size() > 0;

    // core buffers and credits
    for (int n = 0; n < NUM_CORES; n++) begin
      if (link_ready[n] !== 1'b1) begin
        core_ready_seen[n] = 1'b0;
        core_used[n] = 0;
        core_pending[n] = 0;
        core_mid_tile[n] = 1'b0;
        link_credit[n] = early_credit[n];
      end else begin
        if (!core_ready_seen[n]) begin
          core_ready_seen[n] = 1'b1;
          core_pending[n] = core_depth[n];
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
            4: begin
              if (cycle < pause_from[n] || cycle >= pause_to[n]) begin
                core_used[n]--;
                core_pending[n]++;
              end
            end
            default: ;
          endcase
        end
        if (release_one[n] && core_used[n] > 0 && core_pending[n] == 0) begin
          core_used[n]--;
          core_pending[n]++;
          release_one[n] = 1'b0;
          flit_due[n] = cycle + 3;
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
      snap_write_valid = 1'b0;
      snap_arvalid = 1'b0;
      snap_bvalid = 1'b0;
      snap_rvalid = 1'b0;
      snap_awready = 1'b0;
      snap_wready = 1'b0;
      snap_arready = 1'b0;
      return;
    end

    if (cycle[0] == 1'b1) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !==
          {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid} || (snap_rvalid && s_axi_rdata !== snap_rdata)) begin
        fail("AXI outputs changed at a clk edge with no axi_clk edge");
      end
      snap_write_valid = s_axi_awvalid && s_axi_wvalid;
      snap_awvalid = s_axi_awvalid;
      snap_wvalid = s_axi_wvalid;
      snap_arvalid = s_axi_arvalid;
      snap_bready = s_axi_bready;
      snap_rready = s_axi_rready;
      snap_awaddr = s_axi_awaddr;
      snap_wdata = s_axi_wdata;
      snap_wstrb = s_axi_wstrb;
      return;
    end

    // handshakes at the edge just passed
    if (snap_write_valid && snap_awready === 1'b1) begin
      writes_open++;
      write_taken_cycle = cycle;
      if (writes_open > 1) fail("a second write taken before the first response");
      apply_write(snap_awaddr, snap_wdata, snap_wstrb);
    end else if (snap_wvalid != snap_awvalid && snap_awready === 1'b1) begin
      fail("write taken with one valid only");
    end
    if (snap_bvalid === 1'b1 && snap_bready) begin
      writes_open--;
    end else if (snap_bvalid === 1'b1 && s_axi_bvalid !== 1'b1) begin
      fail("bvalid fell before bready");
    end
    if (snap_arvalid && snap_arready === 1'b1) begin
      reads_open++;
      read_taken_cycle = cycle;
      if (reads_open > 1) fail("a second read taken before the first response");
    end
    if (snap_rvalid === 1'b1 && snap_rready) begin
      reads_open--;
    end else if (snap_rvalid === 1'b1 && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== snap_rdata)) begin
      fail("rvalid or rdata changed before rready");
    end

    // outputs after the edge
    if (snap_write_valid && snap_awready !== 1'b1 && snap_bvalid !== 1'b1 && writes_open == 0 && s_axi_awready !== 1'b1 &&
        cycle > reset_release_cycle + 8) begin
      fail("write not taken at the first axi_clk edge that saw both valids");
    end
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

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    case (address)
      ADDR_CTRL: begin
        if (strobes[0]) begin
          enable_before = cycle > enable_change_cycle ? enable_shadow : enable_before;
          enable_change_cycle = cycle;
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

  // AXI MASTER
  // Inputs change only in even cycles, just after an axi_clk edge.
  int axi_response_delay = 0;

  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (cycle[0] != 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    int guard;
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b0;
    axi_write_held(address);
  endtask

  // Completes a write whose valids are already high.
  task automatic axi_write_held(input logic [11:0] address);
    bit ready_before;
    int guard;
    guard = 0;
    do begin
      ready_before = s_axi_awready === 1'b1 && !in_reset;
      axi_edge();
      guard++;
    end while (!ready_before && guard < 2000);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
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
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    axi_read_held(address, data);
  endtask

  task automatic axi_read_held(input logic [11:0] address, output logic [31:0] data);
    bit ready_before;
    int guard;
    guard = 0;
    do begin
      ready_before = s_axi_arready === 1'b1 && !in_reset;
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
      fail($sformatf("register %h read %h, expected %h (bits %h)", address, data, value, care));
    end
  endtask

  task automatic write_masks(input logic [15:0] mask0, input logic [15:0] mask1);
    axi_write(ADDR_MASK0, {16'($urandom), mask0});
    axi_write(ADDR_MASK1, {16'($urandom), mask1});
  endtask

  task automatic set_enable(input bit enable);
    axi_write(ADDR_CTRL, {31'($urandom), enable});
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
  bit bist_select_shadow = 1'b0;
  bit scan_mode_shadow = 1'b0;
  bit tap_checked = 1'b0;
  int tap_update_cycle = -1;                 // clk cycle of the last tck edge that left Update-DR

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

  // tdo_en follows the state that the last falling edge of tck saw.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_checked && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
      end
      if (tap_state == TAP_UPDATE_DR) tap_update_cycle = cycle;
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
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    bist_select_shadow = 1'b0;
    scan_mode_shadow = 1'b0;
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

  // Shifts two bits, rests in Pause-IR, and either shifts the rest or updates from Exit2-IR, which
  // leaves the two bits shifted so far above two zeros of the captured 0001.
  task automatic tap_ir_paused(input logic [3:0] code, input bit finish_shift);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (finish_shift) begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, code[2], captured[2]);
      tap_step(1'b1, code[3], captured[3]);
      if (captured !== 4'b0001) fail($sformatf("instruction register captured %b through Pause-IR", captured));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture and update with no shift, from Capture-IR or Capture-DR straight to Exit1.
  task automatic tap_no_shift(input bit instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Passes through Pause-DR on the way when pause is set.
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out, input bit pause = 1'b0);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || (pause && i == length / 2), data_in[i], data_out[i]);
      if (pause && i == length / 2 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_bist_status(output logic [7:0] status);
    logic [63:0] out;
    tap_ir(IR_BIST_STATUS);
    tap_dr(8, 64'h0, out);
    status = out[7:0];
  endtask

  always @(negedge trst_n) begin
    bist_select_shadow = 1'b0;
    scan_mode_shadow = 1'b0;
  end

  // BIST_START and SCAN_MODE are taken to capture their own bit.
  task automatic tap_bist_select(input bit value);
    logic [63:0] out;
    idle_known = 1'b0;
    tap_ir(IR_BIST_START);
    tap_dr(1, {63'h0, value}, out);
    if (out[0] !== bist_select_shadow) fail($sformatf("BIST_START captured %b, expected %b", out[0], bist_select_shadow));
    bist_select_shadow = value;
  endtask

  task automatic tap_scan_mode(input bit value);
    logic [63:0] out;
    tap_ir(IR_SCAN_MODE);
    tap_dr(1, {63'h0, value}, out);
    if (out[0] !== scan_mode_shadow) fail($sformatf("SCAN_MODE captured %b, expected %b", out[0], scan_mode_shadow));
    scan_mode_shadow = value;
  endtask

  // BIST_START loaded with 1 up to Pause-DR, so that its update can be timed against the clk domain
  task automatic tap_bist_pause();
    logic captured;
    logic unused;
    tap_ir(IR_BIST_START);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, captured);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== bist_select_shadow) fail($sformatf("BIST_START captured %b, expected %b", captured, bist_select_shadow));
  endtask

  // Exit2-DR, Update-DR, and the update at the third rising tck edge
  task automatic tap_pause_update();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    bist_select_shadow = 1'b1;
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic assert_reset(input bit with_tap);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    if (with_tap) begin
      trst_n = 1'b0;
    end
  endtask

  // Releases rst_n just after a rising edge of the chosen parity, and trst_n later, so the TAP is seen in reset.
  task automatic release_reset(input int parity, input bit with_tap);
    @(posedge clk);
    while (cycle[0] != parity[0]) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    released_at = cycle;
    if (with_tap) begin
      repeat (12) @(posedge clk);
      #(period_ns / 4.0);
      trst_n = 1'b1;
    end
  endtask

  task automatic pulse_trst();
    @(negedge clk);
    trst_n = 1'b0;
    wait_cycles(8);
    trst_n = 1'b1;
    wait_cycles(4);
  endtask

  // The restart that software follows after a reset.
  task automatic check_restart();
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CAPS, {4'h0, 12'(SET_PACKETS), 8'(NUM_CORES), 8'(FIFO_DEPTH)});
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_COUNT0, 32'h0);
    expect_read(ADDR_COUNT1, 32'h0);
    expect_read(ADDR_ERROR, 32'h0);
  endtask

  task automatic start_up();
    tap_checked = 1'b1;
    assert_reset(1'b1);
    wait_cycles(RESET_CYCLES);
    release_reset(0, 1'b1);
    wait_cycles(READY_AFTER_RELEASE);
    check_restart();
  endtask

  function automatic bit stream_done();
    for (int n = 0; n < NUM_CORES; n++) begin
      if (expected[n].size() != 0) return 1'b0;
    end
    return ingress_data.size() == 0;
  endfunction

  task automatic wait_drained(input int limit = 100000);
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
    end while (status[3:0] != 4'h0 && cycle - start < limit);
    if (status[3:0] != 4'h0) fail($sformatf("sets not EMPTY after the drain: STATUS %h", status));
    idle_known = ingress_data.size() == 0 && !bist_running;
  endtask

  task automatic wait_state(input int set, input logic [1:0] state, input int limit = 20000);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      read_status(status);
    end while (status[2*set +: 2] != state && cycle - start < limit);
    if (status[2*set +: 2] != state) fail($sformatf("set %0d never reached state %0d: STATUS %h", set, state, status));
  endtask

  task automatic check_counters();
    expect_read(ADDR_ISSUED, issued_expected);
    if (idle_known) begin
      expect_read(ADDR_COUNT0, 32'h0);
      expect_read(ADDR_COUNT1, 32'h0);
    end
    expect_read(ADDR_ERROR, {31'h0, overflow_expected}, 32'h0000_0001);
  endtask

  task automatic clear_errors();
    axi_write(ADDR_ERROR, 32'hFFFF_FFFF);
    axi_write(ADDR_LINK_ERR, 32'hFFFF_FFFF);
    overflow_expected = 1'b0;
  endtask

  // Polls STATUS from a BIST request until done, noting when active and done were first read.
  task automatic wait_bist(output int active_at, output int done_at);
    logic [31:0] status;
    int start;
    start = cycle;
    active_at = -1;
    done_at = -1;
    do begin
      read_status(status);
      if (status[6] === 1'b1 && active_at < 0) active_at = cycle;
      if (status[7] === 1'b1 && done_at < 0) done_at = cycle;
    end while (done_at < 0 && cycle - start < 4000);
  endtask

  // LATENCY
  // Cycle 0 of a drain is not seen at the ports. For a tile that starts in a new flit with no
  // backpressure, the first flit leaves in cycle 8 + k, where packet k holds the eighteenth byte.
  function automatic int drain_time(input int t);
    return tile_end[t] - (tile_first[t] - 8 - tile_first_index[t]) + 1;
  endfunction

  function automatic int last_minus_first(input int t);
    return tile_packets[t] - 1 - tile_first_index[t] + (tile_two_last[t] ? 1 : 0);
  endfunction

  task automatic check_tile_timing(input int t, input bit idle_before);
    if (tile_first[t] < 0 || tile_end[t] < 0) begin
      fail($sformatf("tile %0d has no timing", t));
      return;
    end
    if (tile_end[t] - tile_first[t] != last_minus_first(t)) begin
      fail($sformatf("tile %0d of %0d packets: last flit %0d cycles after the first, expected %0d",
                     t, tile_packets[t], tile_end[t] - tile_first[t], last_minus_first(t)));
    end
    if (idle_before && tile_first[t] - tile_close[t] > 16 + tile_first_index[t]) begin
      fail($sformatf("tile %0d: first flit %0d cycles after its last group was taken", t, tile_first[t] - tile_close[t]));
    end

    // A set is FULL within 8 cycles of its last group and then follows the previous drain without a bubble.
    if (!idle_before && t > 0 && tile_end[t - 1] >= 0 && tile_first[t] > tile_close[t] + 16 + tile_first_index[t] &&
        tile_first[t] > tile_end[t - 1] + 1 + tile_first_index[t]) begin
      fail($sformatf("tile %0d: first flit at cycle %0d, taken at %0d, previous tile ended at %0d",
                     t, tile_first[t], tile_close[t], tile_end[t - 1]));
    end
  endtask

  // TESTS
  task automatic test_workload();
    int first;
    int worst;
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
    worst = 0;
    for (int t = first; t < tiles_closed; t++) begin
      check_tile_timing(t, t == first);
      if (drain_time(t) - tile_packets[t] > worst) worst = drain_time(t) - tile_packets[t];
    end
    $display("FIGURE drain_overhead_cycles %0d", worst);
    if (worst > DRAIN_LIMIT) begin
      fail($sformatf("drain overhead %0d cycles, limit %0d", worst, DRAIN_LIMIT));
    end
    check_counters();
    for (int n = 0; n < NUM_CORES; n++) begin
      expect_read(ADDR_STALL + 12'(4 * n), 32'h0);
    end
  endtask

  task automatic test_random(input int batches);
    logic [15:0] masks [2];
    logic [15:0] addressed;
    logic [31:0] data;
    int tiles;
    int length;
    int density;
    for (int n = 0; n < NUM_CORES; n++) begin
      core_depth[n] = $urandom_range(31, 1);
      consume_mode[n] = $urandom_range(2, 0);
      consume_pct[n] = $urandom_range(100, 10);
      consume_period[n] = $urandom_range(6, 1);
    end
    ingress_gap_pct = $urandom_range(40, 0);
    axi_response_delay = 3;
    addressed = '0;
    start_up();
    for (int b = 0; b < batches; b++) begin
      for (int s = 0; s < 2; s++) begin
        case ($urandom_range(5, 0))
          0: masks[s] = 16'h0000;
          1: masks[s] = 16'hFFFF;
          2: masks[s] = 16'h0001 << $urandom_range(15, 0);
          default: masks[s] = 16'($urandom);
        endcase
        addressed |= masks[s];
      end
      write_masks(masks[0], masks[1]);
      if (!enable_shadow) set_enable(1'b1);
      tiles = $urandom_range(5, 1);
      for (int t = 0; t < tiles; t++) begin
        length = $urandom_range(3, 0) == 0 ? $urandom_range(8, 1) : $urandom_range(200, 1);
        case ($urandom_range(5, 0))
          0: density = 0;
          1: density = 100;
          2: density = $urandom_range(10, 1);
          default: density = $urandom_range(100, 0);
        endcase
        queue_tile(length, density, 1'b1);
      end

      // software reads and an ENABLE pause while the batch runs
      repeat ($urandom_range(3, 0)) begin
        axi_read(ADDR_STALL + 12'(4 * $urandom_range(15, 0)), data);
        read_status(data);
      end
      if ($urandom_range(2, 0) == 0) begin
        wait_cycles($urandom_range(200, 0));
        set_enable(1'b0);
        wait_cycles($urandom_range(100, 0));
        set_enable(1'b1);
      end
      wait_drained();
      check_counters();
    end
    for (int n = 0; n < NUM_CORES; n++) begin
      if (!addressed[n]) expect_read(ADDR_STALL + 12'(4 * n), 32'h0);
    end
  endtask

  // Set 0 goes to slow core 5 alone and set 1 to cores 0 to 3, so set 1 waits behind set 0.
  task automatic test_slow();
    logic [31:0] status;
    logic [31:0] stall;
    int tile_a;
    int tile_b;
    int offered_before;
    set_cores(8, 0, 100, 1);
    core_depth[5] = 4;
    consume_mode[5] = 2;
    consume_period[5] = 8;
    start_up();
    write_masks(16'h0020, 16'h000F);
    set_enable(1'b1);
    tile_a = tiles_closed;
    tile_b = tiles_closed + 1;
    queue_tile(200, 100, 1'b1);
    queue_tile(150, 100, 1'b1);
    queue_tile(60, 60, 1'b1);
    wait_state(1, SET_FULL);
    read_status(status);
    if (status[5:0] != {1'b0, 1'b0, SET_FULL, SET_DRAINING}) begin
      fail($sformatf("with set 0 draining to a slow core and set 1 FULL, STATUS reads %h", status));
    end
    expect_read(ADDR_COUNT0, 200);
    expect_read(ADDR_COUNT1, 150);
    offered_before = ready_low_while_offered;
    wait_cycles(200);
    if (ready_low_while_offered - offered_before < 190) begin
      fail("ingress did not stall with both sets occupied");
    end
    axi_read(ADDR_STALL + 12'(4 * 5), stall);
    if (stall == 0) fail("STALL[5] reads 0 while core 5 throttles its set");
    for (int n = 0; n < NUM_CORES; n++) begin
      if (n != 5) expect_read(ADDR_STALL + 12'(4 * n), 32'h0);
    end
    wait_drained();
    if (tile_first[tile_b] < tile_end[tile_a] - 8 * (FIFO_DEPTH + 8)) begin
      fail($sformatf("set 1 started at cycle %0d, long before set 0 ended at %0d", tile_first[tile_b], tile_end[tile_a]));
    end
    // core 5 takes a flit every 8 cycles, so the root waits about 7 cycles for each packet beyond its FIFO
    axi_read(ADDR_STALL + 12'(4 * 5), status);
    if (status < stall || status < (200 - FIFO_DEPTH - 12) * 6 || status > tile_end[tile_a] - tile_close[tile_a]) begin
      fail($sformatf("STALL[5] reads %0d after a drain of %0d cycles", status, tile_end[tile_a] - tile_close[tile_a]));
    end
    wait_cycles(20);
    expect_read(ADDR_STALL + 12'(4 * 5), status);
    check_counters();

  endtask

  task automatic test_short();
    int first;
    int span;
    int packets;
    logic [31:0] stall;
    logic [31:0] issued;
    logic [31:0] issued_before;
    int seen_before [NUM_CORES];
    logic [31:0] stall_before [NUM_CORES];
    set_cores(12, 0, 100, 1);
    start_up();
    write_masks(16'hFFFF, 16'hFFFF);
    set_enable(1'b1);
    for (int length = 64; length >= 16; length -= 48) begin
      first = tiles_closed;
      check_contiguous = 1'b1;
      for (int t = 0; t < 8; t++) begin
        queue_tile(length, 100, 1'b1);
      end
      wait_drained();
      check_contiguous = 1'b0;
      packets = 0;
      for (int t = first; t < tiles_closed; t++) begin
        check_tile_timing(t, t == first);
        packets += tile_packets[t];
      end
      span = tile_end[tiles_closed - 1] - tile_first[first] + 1;
      $display("FIGURE short_tile_rate_%0d_pct %0d", length, 100 * packets / span);
    end
    check_counters();

    // every core holds its flits: each gets its buffer depth, and the root must not overrun a FIFO
    for (int n = 0; n < NUM_CORES; n++) begin
      consume_mode[n] = 3;
      seen_before[n] = flits_seen[n];
      axi_read(ADDR_STALL + 12'(4 * n), stall_before[n]);
    end
    queue_tile(FIFO_DEPTH + 50, 100, 1'b1);
    wait_cycles(300);
    for (int n = 0; n < NUM_CORES; n++) begin
      if (flits_seen[n] - seen_before[n] != core_depth[n]) begin
        fail($sformatf("held core %0d got %0d flits on %0d credits", n, flits_seen[n] - seen_before[n], core_depth[n]));
      end
      axi_read(ADDR_STALL + 12'(4 * n), stall);
      if (stall - stall_before[n] < 200) fail($sformatf("STALL[%0d] rose by %0d while core %0d held its flits", n, stall - stall_before[n], n));
    end

    // one credit to a held core with flits waiting brings a flit three cycles later
    for (int n = 0; n < NUM_CORES; n += 5) begin
      release_one[n] = 1'b1;
      wait_cycles(12);
      if (flit_due[n] != 0 || release_one[n]) fail($sformatf("core %0d: no flit after one credit", n));
    end
    set_cores(12, 0, 100, 1);
    wait_drained();
    check_counters();

    // a core with no link credit still takes packets that complete no flit
    // Core 1 spends its credits on a dense tile and holds those flits. Its aligner then takes eight
    // two-byte packets and stops at the ninth, whose eighteenth byte needs a credit, so the root
    // issues FIFO_DEPTH + 8 packets to cores 0 and 1 before it waits, and core 0 gets two flits.
    write_masks(16'h0003, 16'h0003);
    consume_mode[1] = 3;
    queue_tile(core_depth[1], 100, 1'b1);
    wait_drained();
    axi_read(ADDR_ISSUED, issued_before);
    seen_before[0] = flits_seen[0];
    first = fill_set;
    queue_tile(40, 0, 1'b1);
    wait_state(first, SET_DRAINING);
    wait_cycles(60);
    axi_read(ADDR_ISSUED, issued);
    if (issued - issued_before != 32'(FIFO_DEPTH + 8)) begin
      fail($sformatf("core 1 without link credits: root issued %0d two-byte packets, expected %0d", issued - issued_before, FIFO_DEPTH + 8));
    end
    if (flits_seen[0] - seen_before[0] != 2) begin
      fail($sformatf("core 0 got %0d flits while core 1 had no link credit, expected 2", flits_seen[0] - seen_before[0]));
    end
    consume_mode[1] = 0;
    wait_drained();
    check_counters();
  endtask

  // SET SWITCH SCHEDULE
  // The cycles of a part of back-to-back tiles from two EMPTY sets, with act_valid high throughout, every
  // core freeing each flit as it arrives and nothing stopping the reader. They count from the cycle in
  // which the part's first group is taken. A tile's first group follows the previous close, and from the
  // third tile on it also waits for the drain of its set to start and to have at most four reads left. A
  // drain starts FILL_TO_READ cycles after its close, and not before the cycle after the previous set's last
  // read, or the one after that when the previous tile ends in a tail flit.
  int part_take [MAX_PART];
  int part_close [MAX_PART];
  int part_read [MAX_PART];
  int part_last [MAX_PART];
  int part_first_flit [MAX_PART];
  int part_last_flit [MAX_PART];

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic void schedule_part(input int first, input int count);
    int t;
    for (int i = 0; i < count; i++) begin
      t = first + i;
      part_take[i] = i == 0 ? 0 : part_close[i - 1] + 1;
      if (i >= 2) begin
        part_take[i] = larger(part_take[i], larger(part_read[i - 2], part_last[i - 2] - (READY_READS_LEFT - 1)) + 1);
      end
      part_close[i] = part_take[i] + tile_packets[t] - 1;
      part_read[i] = part_close[i] + FILL_TO_READ;
      if (i >= 1) begin
        part_read[i] = larger(part_read[i], part_last[i - 1] + 1 + (tile_two_last[t - 1] ? 1 : 0));
      end
      part_last[i] = part_read[i] + tile_packets[t] - 1;
      part_first_flit[i] = part_read[i] + tile_first_index[t] + READ_TO_FLIT;
      part_last_flit[i] = part_last[i] + READ_TO_FLIT + (tile_two_last[t] ? 1 : 0);
    end
  endfunction

  // Compares a part with its schedule. Takes are counted in the cycle of the handshake, one before the
  // edge at which the bench records them, and flits in the cycle in which they are on the link.
  task automatic check_part(input int first, input int count, input string label, output int ingress_span, output int port_span);
    int origin;
    int t;
    int first_sent;
    int last_sent;
    int drain;
    origin = tile_take[first] - 1;
    schedule_part(first, count);
    first_sent = -1;
    last_sent = -1;
    for (int i = 0; i < count; i++) begin
      t = first + i;
      if (tile_take[t] - 1 - origin != part_take[i]) begin
        fail($sformatf("%s, tile %0d of %0d groups: first group taken in cycle %0d of the part, expected %0d",
                       label, i, tile_packets[t], tile_take[t] - 1 - origin, part_take[i]));
      end
      if (tile_close[t] - 1 - origin != part_close[i]) begin
        fail($sformatf("%s, tile %0d: closing group taken in cycle %0d of the part, expected %0d",
                       label, i, tile_close[t] - 1 - origin, part_close[i]));
      end
      if (tile_mask[t] == 16'h0000) continue;
      if (first_sent < 0) first_sent = i;
      last_sent = i;
      if (tile_first[t] < 0 || tile_end[t] < 0) begin
        fail($sformatf("%s, tile %0d: no flits", label, i));
        continue;
      end
      if (tile_first[t] - origin != part_first_flit[i]) begin
        fail($sformatf("%s, tile %0d: first flit in cycle %0d of the part, expected %0d (drain start %0d, packet %0d completes it)",
                       label, i, tile_first[t] - origin, part_first_flit[i], part_read[i], tile_first_index[t]));
      end
      if (tile_end[t] - origin != part_last_flit[i]) begin
        fail($sformatf("%s, tile %0d: last flit in cycle %0d of the part, expected %0d (drain start %0d, tail flit %0d)",
                       label, i, tile_end[t] - origin, part_last_flit[i], part_read[i], tile_two_last[t]));
      end

      // the requirement's bounds, counted from the drain start that the schedule gives
      if (tile_first_index[t] <= 2 && tile_first[t] - origin - part_read[i] > FIRST_FLIT_LIMIT) begin
        fail($sformatf("%s, tile %0d: first flit %0d cycles after the first read, limit %0d",
                       label, i, tile_first[t] - origin - part_read[i], FIRST_FLIT_LIMIT));
      end
      drain = tile_end[t] - origin - part_read[i] + 1;
      if (drain - tile_packets[t] > DRAIN_LIMIT) begin
        fail($sformatf("%s, tile %0d: drain of %0d packets took %0d cycles, limit N + %0d", label, i, tile_packets[t], drain, DRAIN_LIMIT));
      end
    end

    ingress_span = tile_close[first + count - 1] - tile_take[first] + 1;
    if (ingress_span != part_close[count - 1] + 1) begin
      fail($sformatf("%s: %0d tiles took %0d cycles at the ingress, expected %0d", label, count, ingress_span, part_close[count - 1] + 1));
    end
    port_span = 0;
    if (first_sent >= 0) begin
      port_span = tile_end[first + last_sent] - tile_first[first + first_sent] + 1;
      if (port_span != part_last_flit[last_sent] - part_first_flit[first_sent] + 1) begin
        fail($sformatf("%s: flits of tiles %0d to %0d took %0d cycles at the core ports, expected %0d",
                       label, first_sent, last_sent, port_span, part_last_flit[last_sent] - part_first_flit[first_sent] + 1));
      end
    end
  endtask

  // A pair of tiles of N groups takes max(2N, N + 4) cycles of the set round trip, and max(2N + 2, N + 4)
  // when each ends in a tail flit.
  function automatic int pair_cycles(input int groups, input bit tail);
    return larger(2 * groups + (tail ? 2 : 0), groups + 4);
  endfunction

  function automatic logic [127:0] shaped_group(input int nonzero);
    logic [127:0] group;
    int position;
    int placed;
    group = '0;
    placed = 0;
    while (placed < nonzero) begin
      position = $urandom_range(GROUP_BYTES - 1, 0);
      if (group[8*position +: 8] == 8'h00) begin
        group[8*position +: 8] = 8'($urandom_range(255, 1));
        placed++;
      end
    end
    return group;
  endfunction

  // PART KINDS
  localparam int PART_DENSE = 0;
  localparam int PART_SHAPED = 1;            // every group with the same number of nonzero bytes
  localparam int PART_ZERO_DENSE = 2;        // all-zero and dense tiles in turn
  localparam int PART_ZERO_MASK = 3;         // dense tiles, every other one to a set whose mask is 0
  localparam int PART_MIXED = 4;             // the tiles of MIXED_GROUPS

  // Tiles shorter than the one before them, and a tile that ends in a tail flit followed by two tiles of
  // one group, so that both sets are FULL with their first bitmap words held in one cycle. The reference
  // model gives other take cycles here for a bound of three or five reads left, or a late release.
  localparam int MIXED_TILES = 11;
  localparam int MIXED_GROUPS [MIXED_TILES] = '{16, 4, 1, 1, 5, 1, 5, 4, 16, 3, 2};
  localparam int MIXED_NONZERO [MIXED_TILES] = '{16, 8, 16, 16, 16, 16, 16, 16, 16, 16, 16};

  // Parts of RATE_TILES tiles with act_valid high throughout and every core freeing each flit as it
  // arrives, so that only the set hand-off holds ingress back. The rate is taken over tiles 2 to 7, three
  // whole round trips of each set, and the spans of the whole part are checked against the schedule.
  task automatic rate_part(input int kind, input int groups, input int nonzero, input string figure);
    int first;
    int count;
    int ingress_span;
    int port_span;
    int window;
    string label;
    string losses;
    logic [15:0] masks [2];
    count = kind == PART_MIXED ? MIXED_TILES : RATE_TILES;
    wait_drained();
    if (kind == PART_ZERO_MASK) begin
      masks[fill_set] = 16'hFFFF;
      masks[fill_set ^ 1] = 16'h0000;
      write_masks(masks[0], masks[1]);
    end
    first = tiles_closed;
    check_contiguous = kind == PART_DENSE || kind == PART_ZERO_MASK;
    for (int t = 0; t < count; t++) begin
      case (kind)
        PART_SHAPED: begin
          for (int g = 0; g < groups; g++) queue_group(shaped_group(nonzero), g == groups - 1);
        end
        PART_MIXED: begin
          for (int g = 0; g < MIXED_GROUPS[t]; g++) queue_group(shaped_group(MIXED_NONZERO[t]), g == MIXED_GROUPS[t] - 1);
        end
        PART_ZERO_DENSE: queue_tile(groups, t % 2 == 0 ? 0 : 100, 1'b1);
        default: queue_tile(groups, 100, 1'b1);
      endcase
    end
    wait_drained();
    check_contiguous = 1'b0;
    for (int t = first; t < tiles_closed; t++) begin
      if (tile_mask[t] != 16'h0000) check_tile_timing(t, t == first);
    end
    case (kind)
      PART_SHAPED: label = $sformatf("tiles of %0d groups of %0d-byte packets", groups, nonzero + 2);
      PART_ZERO_DENSE: label = $sformatf("all-zero and dense tiles of %0d groups", groups);
      PART_ZERO_MASK: label = $sformatf("tiles of %0d groups, every other one with mask 0", groups);
      PART_MIXED: label = "tiles of mixed lengths";
      default: label = $sformatf("dense tiles of %0d groups", groups);
    endcase
    check_part(first, count, label, ingress_span, port_span);

    losses = "";
    for (int t = first + 1; t < tiles_closed; t++) begin
      losses = {losses, $sformatf(" %0d", tile_take[t] - tile_close[t - 1] - 1)};
    end
    $display("- %s: idle cycles before each tile's first group:%s", label, losses);
    $display("- %s: %0d tiles in %0d cycles at the ingress, flits in %0d cycles at the ports",
             label, count, ingress_span, port_span);

    if (figure != "") begin
      window = tile_take[first + 8] - tile_take[first + 2];
      if (kind != PART_ZERO_DENSE && window != 3 * pair_cycles(groups, tile_two_last[first])) begin
        fail($sformatf("%s: three round trips of each set took %0d cycles, expected 3 x %0d", label, window,
                       pair_cycles(groups, tile_two_last[first])));
      end
      $display("FIGURE %s %0d", figure, 100 * 6 * groups / window);
    end
    if (kind == PART_ZERO_MASK) write_masks(16'hFFFF, 16'hFFFF);
  endtask

  // STALL
  // Every core frees no flit for STALL_CYCLES from the first flit of tile 2 of STALL_TILES dense tiles. The
  // first 28 or so of those cycles use up the credits of its 31-flit buffer, the rest stall the link, and
  // each core's FIFO then holds a backlog when the cores run again. The reader then idles one more
  // cycle at a set switch until the backlog has drained, at most FIFO_DEPTH - 6 switches. A tile at full
  // rate has its first flit FILL_TO_READ + READ_TO_FLIT + k cycles after the cycle of its closing group, and
  // of the tiles taken after the stall, every one from the (FIFO_DEPTH - 5)th on must again be on time. The
  // last idle cycle delays the take of the tile after it, so the port must take them back to back from the
  // (FIFO_DEPTH - 4)th on.
  localparam int STALL_TILES = 16;
  localparam int STALL_GROUPS = 16;
  localparam int STALL_CYCLES = 60;

  task automatic stall_part();
    int first;
    int resume;
    int after;
    int late;
    int worst;
    string lateness;
    wait_drained();
    first = tiles_closed;
    check_contiguous = 1'b0;
    for (int t = 0; t < STALL_TILES; t++) queue_tile(STALL_GROUPS, 100, 1'b1);
    while (tiles_closed < first + 3 || tile_first[first + 2] < 0) @(negedge clk);
    for (int n = 0; n < NUM_CORES; n++) begin
      consume_mode[n] = 4;
      pause_from[n] = cycle;
      pause_to[n] = cycle + STALL_CYCLES;
    end
    resume = cycle + STALL_CYCLES;
    wait_drained();
    for (int n = 0; n < NUM_CORES; n++) consume_mode[n] = 0;

    after = 0;
    worst = 0;
    lateness = "";
    for (int t = first; t < tiles_closed; t++) begin
      late = tile_first[t] - (tile_close[t] - 1 + FILL_TO_READ + READ_TO_FLIT + tile_first_index[t]);
      lateness = {lateness, $sformatf(" %0d", late)};
      if (tile_take[t] <= resume) continue;
      after++;
      if (late > worst) worst = late;
      if (late > FIFO_DEPTH - 5) begin
        fail($sformatf("tile %0d after a stall: first flit %0d cycles late, more than a full backlog", t - first, late));
      end
      if (after > FIFO_DEPTH - 6 && late != 0) begin
        fail($sformatf("tile %0d after a stall of %0d cycles: first flit %0d cycles late at the %0dth tile after it",
                       t - first, STALL_CYCLES, late, after));
      end
      if (after > FIFO_DEPTH - 5 && tile_take[t] != tile_close[t - 1] + 1) begin
        fail($sformatf("tile %0d after a stall of %0d cycles: first group taken %0d cycles after the previous close",
                       t - first, STALL_CYCLES, tile_take[t] - tile_close[t - 1]));
      end
    end
    $display("- stall of %0d cycles: first flits late by%s cycles, %0d tiles taken after it", STALL_CYCLES, lateness, after);
    if (after <= FIFO_DEPTH - 6) fail($sformatf("only %0d tiles taken after the stall", after));
    if (worst == 0) fail("the stall left no backlog: no tile taken after it was late");
  endtask

  // One call of rate_part, since the simulator copies a task into every place that calls it.
  task automatic test_back_to_back();
    int kinds [13] = '{PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE,
                       PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_ZERO_MASK, PART_ZERO_DENSE, PART_MIXED};
    int groups [13] = '{1, 2, 3, 4, 16, 64, 2, 4, 16, 64, 16, 16, 0};
    int nonzero [13] = '{16, 16, 16, 16, 16, 16, 8, 8, 12, 9, 16, 16, 0};
    string figure;
    set_cores(31, 0, 100, 1);
    start_up();
    write_masks(16'hFFFF, 16'hFFFF);
    set_enable(1'b1);
    foreach (kinds[i]) begin
      case (kinds[i])
        PART_DENSE: figure = $sformatf("back_to_back_rate_%0d_pct", groups[i]);
        PART_SHAPED: figure = $sformatf("back_to_back_tail_rate_%0d_pct", groups[i]);
        default: figure = "";
      endcase
      rate_part(kinds[i], groups[i], nonzero[i], figure);

      // the sparse parts are there for their tail flits
      if (kinds[i] == PART_SHAPED && !tile_two_last[tiles_closed - 1]) begin
        fail($sformatf("tiles of %0d groups of %0d-byte packets do not end in a tail flit", groups[i], nonzero[i] + 2));
      end
    end
    stall_part();
    check_counters();
  endtask

  // HOLD
  // Tile 0 of a trial goes to set A, which sends to cores 0 and 1, tile 1 to set B, which sends to core 0
  // alone, and tile 2 is the next tile for A. Core 1 has a link of four credits and frees each flit as it
  // arrives, except in two pauses. The first, early in tile 0, fills its packet FIFO, so that from then on
  // the root issues to it only as credits come back. The second, of stop cycles, starts when core 0 has
  // seen flit lead of tile 0 counted from its end, and stops the root and then the reader for as long.
  // The trial returns the cycles of the hold of tile 2, which the monitor in cycle_step has checked.
  localparam int HOLD_FIRST_GROUPS = 64;
  localparam int HOLD_GROUPS = 16;
  localparam int HOLD_FILL_PAUSE = 16;
  localparam int LONG_HOLD = 24;
  localparam int HOLD_SHORT_TRIALS = 38;     // stops of 1 and 3 cycles, from flit 6 to flit 24 before the end
  localparam int HOLD_TRIALS = HOLD_SHORT_TRIALS + 6;

  task automatic hold_trial(input int stop, input int lead, input bit read_sets, output int hold);
    int first;
    int set_a;
    int seen;
    int hold_start;
    logic [15:0] masks [2];
    logic [31:0] status;
    logic [31:0] count_a;
    logic [31:0] count_b;
    int status_cycle;
    int count_a_cycle;
    int count_b_cycle;

    wait_drained();
    set_a = fill_set;
    masks[set_a] = 16'h0003;
    masks[set_a ^ 1] = 16'h0001;
    write_masks(masks[0], masks[1]);
    consume_mode[1] = 4;
    pause_from[1] = 0;
    pause_to[1] = 0;
    first = tiles_closed;
    seen = flits_seen[0];
    queue_tile(HOLD_FIRST_GROUPS, 100, 1'b1);
    for (int t = 1; t < 5; t++) queue_tile(HOLD_GROUPS, 100, 1'b1);

    while (flits_seen[0] < seen + 1) @(negedge clk);
    pause_from[1] = cycle;
    pause_to[1] = cycle + HOLD_FILL_PAUSE;
    while (flits_seen[0] < seen + HOLD_FIRST_GROUPS - lead) @(negedge clk);
    pause_from[1] = cycle;
    pause_to[1] = cycle + stop;

    // COUNTn and STATUS inside a long hold
    status_cycle = -1;
    if (read_sets) begin
      while (open_hold_start < 0 && tiles_closed < first + 3 && cycle < pause_to[1] + 20) @(negedge clk);
      if (open_hold_start >= 0) begin
        read_status(status);
        status_cycle = read_taken_cycle;
        axi_read(set_a == 0 ? ADDR_COUNT0 : ADDR_COUNT1, count_a);
        count_a_cycle = read_taken_cycle;
        axi_read(set_a == 0 ? ADDR_COUNT1 : ADDR_COUNT0, count_b);
        count_b_cycle = read_taken_cycle;
      end
    end
    wait_drained();
    consume_mode[1] = 0;

    hold = tile_hold_cycles[first + 2];
    hold_start = tile_hold_start[first + 2];
    $display("- hold trial, stop of %0d cycles at flit %0d from the end: tile 2 taken from cycle %0d, %0d groups before a hold of %0d cycles",
             stop, lead, tile_take[first + 2], tile_early[first + 2], hold);
    if (hold > 0 && tile_early[first + 2] != EARLY_GROUPS) begin
      fail($sformatf("hold of %0d cycles after %0d groups of the next tile, expected %0d", hold, tile_early[first + 2], EARLY_GROUPS));
    end
    if (hold > stop) begin
      fail($sformatf("hold of %0d cycles after a stop of %0d", hold, stop));
    end

    // the port loses the cycles of the hold and no more
    if (hold > 0 && tile_close[first + 2] != hold_start + hold + HOLD_GROUPS - EARLY_GROUPS) begin
      fail($sformatf("tile 2 of the hold trial closed at cycle %0d, its hold ended in cycle %0d", tile_close[first + 2], hold_start + hold - 1));
    end

    if (read_sets && hold >= LONG_HOLD) begin
      if (status_cycle < 0) begin
        fail("no read of the sets in the hold");
      end else if (status_cycle - 1 < hold_start || count_b_cycle - 1 >= hold_start + hold) begin
        fail($sformatf("the reads at cycles %0d to %0d missed the hold from %0d to %0d", status_cycle, count_b_cycle, hold_start, hold_start + hold - 1));
      end else begin
        if (status[5:0] !== {1'(set_a), 1'(set_a), set_a == 0 ? {SET_FULL, SET_DRAINING} : {SET_DRAINING, SET_FULL}}) begin
          fail($sformatf("STATUS %h in the hold, expected set %0d DRAINING and set %0d FULL", status, set_a, set_a ^ 1));
        end
        if (count_a !== HOLD_FIRST_GROUPS) fail($sformatf("COUNT%0d reads %0d in the hold, expected the draining tile's %0d", set_a, count_a, HOLD_FIRST_GROUPS));
        if (count_b !== HOLD_GROUPS) fail($sformatf("COUNT%0d reads %0d in the hold, expected %0d", set_a ^ 1, count_b, HOLD_GROUPS));
      end
    end
  endtask

  // ENABLE WINDOW
  // CTRL.ENABLE is cleared offset cycles after six back-to-back tiles are queued, or before them when offset
  // is negative. The first tile may be longer than the rest, so that a short tile's set is FULL while the
  // reader still drains the other, and the groups may have nonzero bytes fewer than 16, so that each tile
  // ends in a tail flit and the reader idles a cycle before the next drain. Once the drain under way has finished, every tile is either sent in full or waits whole in
  // a FULL set, the groups of an open tile are written to a FILLING set of their own, and no group waits at
  // the packer input.
  task automatic enable_trial(input int first_groups, input int groups, input int nonzero, input int offset, output bit early);
    int first;
    int cleared;
    int held [2];
    logic [1:0] state [2];
    logic [31:0] status;
    logic [31:0] count;
    wait_drained();
    first = tiles_closed;
    fork
      begin
        if (offset > 0) wait_cycles(offset);
        set_enable(1'b0);
        cleared = enable_change_cycle;
      end
      begin
        if (offset < 0) wait_cycles(-offset);
        for (int t = 0; t < 6; t++) begin
          for (int g = 0; g < (t == 0 ? first_groups : groups); g++) begin
            queue_group(shaped_group(nonzero), g == (t == 0 ? first_groups : groups) - 1);
          end
        end
      end
    join
    wait_cycles(60 + 2 * first_groups);

    held[0] = -1;
    held[1] = -1;
    for (int t = first; t < tiles_closed; t++) begin
      if (tile_first[t] >= 0 && tile_end[t] < 0) begin
        fail($sformatf("ENABLE cleared at cycle %0d: tile %0d was not sent in full", cleared, t - first));
      end
      if (tile_first[t] < 0) begin
        if (held[tile_set[t]] >= 0) fail($sformatf("two tiles wait in set %0d", tile_set[t]));
        held[tile_set[t]] = t;
      end
    end
    read_status(status);
    for (int s = 0; s < 2; s++) begin
      axi_read(s == 0 ? ADDR_COUNT0 : ADDR_COUNT1, count);
      state[s] = status[2*s +: 2];
      if (held[s] >= 0) begin
        if (state[s] != SET_FULL || count != tile_packets[held[s]]) begin
          fail($sformatf("ENABLE cleared at cycle %0d: set %0d reads state %0d with COUNT %0d, expected FULL with %0d",
                         cleared, s, state[s], count, tile_packets[held[s]]));
        end
        if (tile_groups.size() > 0 && fill_set == s) begin
          fail($sformatf("ENABLE cleared at cycle %0d: %0d groups of a new tile wait for set %0d, which holds a tile that cannot drain",
                         cleared, tile_groups.size(), s));
        end
      end else if (tile_groups.size() > 0 && fill_set == s) begin
        if (state[s] != 2'd1 || count != tile_groups.size()) begin
          fail($sformatf("ENABLE cleared at cycle %0d: set %0d reads state %0d with COUNT %0d, expected FILLING with the %0d groups taken",
                         cleared, s, state[s], count, tile_groups.size()));
        end
      end else if (state[s] != SET_EMPTY || count != 0) begin
        fail($sformatf("ENABLE cleared at cycle %0d: set %0d reads state %0d with COUNT %0d, expected EMPTY", cleared, s, state[s], count));
      end
    end
    set_enable(1'b1);
    wait_drained();
    check_counters();

    // Up to the clear the tiles kept their schedule, which tells whether ENABLE first read 0 between three
    // cycles before a drain start and that drain's last read, where the next tile of the set may be taken.
    schedule_part(first, 6);
    early = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (cleared >= tile_take[first] - 1 + part_read[i] - 3 && cleared <= tile_take[first] - 1 + part_last[i]) begin
        early = 1'b1;
      end
    end
  endtask

  localparam int ENABLE_TRIALS = 20;         // offsets of -6 to 13 cycles

  // MASK SAMPLE
  // A write to the mask of the set that a cold tile fills lands at the edge that ends the tile's first
  // read cycle, FILL_TO_READ cycles after its close, or at the edge before. The first drain takes the old
  // value in the first case and the new one in the second.
  localparam logic [15:0] MASK_OLD = 16'h000F;
  localparam logic [15:0] MASK_NEW = 16'h00F0;
  localparam int MASK_GROUPS = 8;

  task automatic mask_trial(input int offset, input bit delay, output int landed);
    int first;
    int set_index;
    int close;
    int planned;
    int sample;
    wait_drained();
    set_index = fill_set;
    axi_write(set_index == 0 ? ADDR_MASK0 : ADDR_MASK1, {16'h0, MASK_OLD});
    defer_masks = 1'b1;
    first = tiles_closed;
    wait_cycles(delay);
    queue_tile(MASK_GROUPS, 100, 1'b1);
    while (open_take < 0 && tiles_closed == first) @(negedge clk);
    close = open_take + MASK_GROUPS - 1;
    sample = close + FILL_TO_READ;              // edge that ends the first read cycle
    planned = sample + offset;
    if (planned % 2 != 0) planned--;
    // the slave answers valids seen at one axi_clk edge with ready at the next
    while (cycle < planned - 5) @(negedge clk);
    axi_write(set_index == 0 ? ADDR_MASK0 : ADDR_MASK1, {16'h0, MASK_NEW});
    defer_masks = 1'b0;
    landed = write_taken_cycle - sample;
    if (tile_close[first] != close) fail($sformatf("mask trial: tile closed at cycle %0d, expected %0d", tile_close[first], close));
    if (deferred_tile != first) begin
      fail("mask trial: the tile had not closed when its mask was written");
      finish_run();
    end
    assign_deferred(landed >= 0 ? MASK_OLD : MASK_NEW);
    $display("- mask write %0d cycles after the sample edge: first drain expects %s", landed, landed >= 0 ? "the old mask" : "the new one");
    wait_drained();
  endtask

  // BIST AGAINST A CLAIM
  // The groups of a new tile are offered from ahead cycles before the cycle in which CTRL.ENABLE first
  // reads 0, so that ahead + 1 of them are taken, and a BIST request follows about lag cycles after that
  // cycle. The tile has claimed its set or is FILLING it, so the request must be refused and the groups
  // stored. The update leaves Pause-DR three rising tck edges after tap_pause_update starts, 60 ns or 66
  // cycles, and the request reaches the core three to four cycles later.
  localparam int BIST_CLAIM_GROUPS = 6;

  task automatic bist_claim_trial(input int ahead, input int lag, output int offset);
    int first;
    int raise_at;
    int cleared;
    logic [31:0] status;
    logic [31:0] count;
    wait_drained();
    first = tiles_closed;
    tap_bist_pause();
    raise_at = cycle + 66 + 3 - lag - 4;
    raise_at -= raise_at % 2;
    fork
      tap_pause_update();
      begin
        while (cycle < raise_at - 1) @(negedge clk);
        ingress_from = raise_at + 4 - ahead;
        queue_tile(BIST_CLAIM_GROUPS, 100, 1'b1);
        set_enable(1'b0);
        cleared = enable_change_cycle;
      end
    join
    wait_cycles(12);
    offset = tap_update_cycle - cleared;
    read_status(status);
    axi_read(fill_set == 0 ? ADDR_COUNT0 : ADDR_COUNT1, count);
    $display("- BIST requested with the tck update %0d cycles after ENABLE first read 0, %0d groups taken", offset, tile_groups.size());
    if (status[6] !== 1'b0) begin
      fail($sformatf("BIST granted with %0d groups of a tile taken, the update %0d cycles after ENABLE first read 0", tile_groups.size(), offset));
    end
    expect_read(ADDR_ERROR, 32'h2, 32'h2);
    if (tile_groups.size() != ahead + 1) begin
      fail($sformatf("%0d groups taken around the cycle in which ENABLE first read 0, expected %0d", tile_groups.size(), ahead + 1));
    end
    if (status[2*fill_set +: 2] != 2'd1 || count != tile_groups.size()) begin
      fail($sformatf("after a refused BIST start set %0d reads state %0d with COUNT %0d, expected FILLING with %0d",
                     fill_set, status[2*fill_set +: 2], count, tile_groups.size()));
    end
    tap_bist_select(1'b0);
    clear_errors();
    ingress_from = 0;
    set_enable(1'b1);
    wait_drained();
    check_counters();
  endtask

  // ENABLE trials of kind 0 use dense tiles of one group, kind 1 of four groups, kind 2 one of sixteen
  // groups and then tiles of one group, and kind 3 tiles of two groups of 10-byte packets, which end in a
  // tail flit.
  task automatic test_switch();
    int kind;
    int near;
    int offset;
    int hold;
    int stop;
    int lead;
    int seen_short;
    int seen_three;
    int seen_long;
    bit early;
    int early_trials;
    int landed;
    bit [3:0] edges;
    set_cores(31, 0, 100, 1);
    core_depth[1] = 4;
    start_up();
    set_enable(1'b1);

    // root stops inside the last three reads
    seen_short = 0;
    seen_three = 0;
    seen_long = 0;
    for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
      stop = trial < HOLD_SHORT_TRIALS ? (trial % 2 == 0 ? 1 : 3) : 48;
      lead = trial < HOLD_SHORT_TRIALS ? 6 + trial / 2 : 8 + 3 * (trial - HOLD_SHORT_TRIALS);
      hold_trial(stop, lead, stop == 48, hold);
      if (stop == 1 && hold == 1) seen_short++;
      if (stop == 3 && hold == 3) seen_three++;
      if (stop == 48 && hold >= LONG_HOLD) seen_long++;
    end
    $display("- holds of 1, 3 and at least %0d cycles in %0d, %0d and %0d trials", LONG_HOLD, seen_short, seen_three, seen_long);
    if (seen_short == 0 || seen_three == 0 || seen_long == 0) begin
      fail($sformatf("no hold of 1, 3 or many cycles: %0d, %0d and %0d trials", seen_short, seen_three, seen_long));
    end
    consume_mode[1] = 0;
    write_masks(16'hFFFF, 16'hFFFF);

    // ENABLE cleared around the early take of the next tile's first group
    for (int trial = 0; trial < 4 * ENABLE_TRIALS; trial++) begin
      kind = trial / ENABLE_TRIALS;
      if (trial % ENABLE_TRIALS == 0) early_trials = 0;
      enable_trial(kind == 2 ? 16 : kind == 3 ? 2 : kind == 1 ? 4 : 1, kind == 3 ? 2 : kind == 1 ? 4 : 1,
                   kind == 3 ? 8 : GROUP_BYTES, trial % ENABLE_TRIALS - 6, early);
      if (early) early_trials++;
      if (trial % ENABLE_TRIALS == ENABLE_TRIALS - 1) begin
        $display("- ENABLE cleared in the early window in %0d of %0d trials of kind %0d", early_trials, ENABLE_TRIALS, kind);
        if (early_trials == 0) fail($sformatf("ENABLE never cleared inside the early window in trials of kind %0d", kind));
      end
    end

    // a mask write at the sample edge and around it
    edges = '0;
    for (int trial = 0; trial < 8; trial++) begin
      mask_trial(trial % 4 == 2 ? -1 : trial % 4 == 3 ? 1 : 0, trial % 2, landed);
      if (landed >= -2 && landed <= 1) edges[landed + 2] = 1'b1;
    end
    if (!edges[2] || !edges[1]) fail($sformatf("no mask write landed at the sample edge and the one before: %b", edges));

    // BIST requests just after ENABLE is cleared, against a tile that has taken its set
    tap_reset();
    near = 0;
    for (int trial = 0; trial < 27; trial++) begin
      bist_claim_trial(trial % 3, trial / 3 - 2, offset);
      if (offset >= -2 && offset <= 2) near++;
    end
    $display("- BIST requested within one to five cycles of the clear in %0d of 27 trials", near);
    if (near == 0) fail("no BIST request came within five cycles of CTRL.ENABLE cleared");
    write_masks(16'hFFFF, 16'hFFFF);
    queue_tile(8, 100, 1'b1);
    queue_tile(8, 100, 1'b1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_latency();
    logic [127:0] group;
    set_cores(31, 0, 100, 1);
    start_up();
    write_masks(16'h8001, 16'h0100);
    set_enable(1'b1);

    // dense start
    queue_tile(40, 100, 1'b1);
    wait_drained();
    check_tile_timing(tiles_closed - 1, 1'b1);

    // sparse start: one value per group, so packet 5 holds the eighteenth byte
    for (int g = 0; g < 30; g++) begin
      group = '0;
      group[8 * (g % 16) +: 8] = 8'(g + 1);
      queue_group(group, g == 29);
    end
    wait_drained();
    check_tile_timing(tiles_closed - 1, 1'b1);

    // 17 bytes held before a dense last packet, so the tile ends with two flits
    for (int g = 0; g < 10; g++) begin
      queue_group(make_group(100), 1'b0);
    end
    group = '0;
    group[7:0] = 8'h11;
    group[127:8] = '0;
    for (int i = 0; i < 15; i++) group[8 * i +: 8] = 8'(i + 1);
    queue_group(group, 1'b0);
    queue_group(make_group(100), 1'b1);
    wait_drained();
    check_tile_timing(tiles_closed - 1, 1'b1);

    // the same tile followed at once by a dense tile, whose first flit then waits one cycle
    for (int g = 0; g < 10; g++) begin
      queue_group(make_group(100), 1'b0);
    end
    queue_group(group, 1'b0);
    queue_group(make_group(100), 1'b1);
    queue_tile(30, 100, 1'b1);
    queue_tile(3, 0, 1'b1);
    queue_tile(1, 0, 1'b1);
    wait_drained();
    for (int t = tiles_closed - 4; t < tiles_closed; t++) begin
      check_tile_timing(t, t == tiles_closed - 4);
    end
    check_counters();
  endtask

  task automatic test_limits();
    logic [31:0] status;
    int taken;
    int first;
    set_cores(16, 1, 70, 1);
    start_up();
    write_masks(16'h00FF, 16'hFF00);
    set_enable(1'b1);

    // tile over 512 groups: cut, the rest dropped, OVERFLOW set
    queue_tile(520, 20, 1'b1);
    queue_tile(5, 50, 1'b1);
    wait_state(0, SET_DRAINING);
    expect_read(ADDR_COUNT0, 512);
    wait_drained();
    expect_read(ADDR_ERROR, 32'h1);
    axi_write(ADDR_ERROR, 32'h1, 4'h2);
    expect_read(ADDR_ERROR, 32'h1);
    axi_write(ADDR_ERROR, 32'h1, 4'h1);
    overflow_expected = 1'b0;
    expect_read(ADDR_ERROR, 32'h0);

    // overflow while the other set drains to a slow core, so the dropped groups must not wait for it
    set_cores(16, 2, 100, 8);
    write_masks(16'h0010, 16'h0100);
    queue_tile(100, 100, 1'b1);
    queue_tile(530, 10, 1'b1);
    queue_tile(3, 10, 1'b1);
    wait_drained(40000);
    expect_read(ADDR_ERROR, 32'h1);
    clear_errors();
    set_cores(16, 1, 70, 1);
    write_masks(16'h00FF, 16'hFF00);

    // exactly 512 groups is no overflow
    queue_tile(512, 0, 1'b1);
    wait_drained();
    check_counters();

    // all-zero groups and a zero mask, which still takes a tag
    queue_tile(33, 0, 1'b1);
    wait_drained();
    write_masks(16'h0000, 16'h0F0F);
    queue_tile(40, 50, 1'b1);
    queue_tile(20, 50, 1'b1);
    queue_tile(7, 50, 1'b1);
    wait_drained();
    check_counters();

    // ENABLE cleared and set again in mid-tile
    write_masks(16'hFFFF, 16'h1234);
    queue_tile(300, 80, 1'b1);
    wait_cycles(60);
    set_enable(1'b0);
    wait_cycles(4);
    taken = groups_taken;
    wait_cycles(100);
    if (groups_taken != taken) fail("groups taken with CTRL.ENABLE clear");
    set_enable(1'b1);
    wait_drained();

    // ENABLE clear lets a drain finish but starts none
    set_cores(16, 2, 100, 6);
    write_masks(16'hFFFF, 16'hFFFF);
    first = fill_set;
    queue_tile(100, 100, 1'b1);
    queue_tile(50, 100, 1'b1);
    wait_state(first ^ 1, SET_FULL);
    set_enable(1'b0);
    wait_state(first, SET_EMPTY, 40000);
    wait_cycles(40);
    read_status(status);
    if (status[2 * (first ^ 1) +: 2] != SET_FULL || status[2 * first +: 2] != SET_EMPTY) begin
      fail($sformatf("a drain started with ENABLE clear: STATUS %h", status));
    end
    set_enable(1'b1);
    wait_drained();

    // a mask written while its set drains applies at the set's next drain
    first = fill_set;
    queue_tile(120, 100, 1'b1);
    wait_state(first, SET_DRAINING);
    if (first == 0) write_masks(16'h0003, 16'hFFFF);
    else write_masks(16'hFFFF, 16'h0003);
    wait_drained();
    set_cores(16, 0, 100, 1);
    queue_tile(10, 100, 1'b1);
    queue_tile(10, 100, 1'b1);
    queue_tile(10, 100, 1'b1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    int first_edge;
    int first;
    int seen_before [NUM_CORES];
    set_cores(10, 1, 60, 1);
    start_up();
    write_masks(16'hFFFF, 16'h5A5A);
    set_enable(1'b1);
    for (int t = 0; t < 4; t++) queue_tile(200, 70, 1'b1);
    wait_cycles(500);
    consume_mode[3] = 3;
    wait_cycles(200);

    for (int parity = 0; parity < 2; parity++) begin
      // reset alone in mid-traffic, requests held from the release
      assert_reset(1'b0);
      wait_cycles(3);
      fork
        begin
          axi_edge();
          s_axi_arvalid = 1'b1;
          s_axi_araddr = parity ? ADDR_MASK0 : ADDR_ID;
          s_axi_rready = 1'b0;
        end
        begin
          axi_edge();
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = ADDR_MASK0;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = 32'h0000_C3C3;
          s_axi_wstrb = 4'hF;
          s_axi_bready = 1'b0;
        end
      join
      consume_mode[3] = 1;
      release_reset(parity, 1'b0);
      first_edge = released_at + 7 + (released_at + 7) % 2;
      fork
        axi_read_held(parity ? ADDR_MASK0 : ADDR_ID, data);
        axi_write_held(ADDR_MASK0);
      join
      if (data !== (parity ? 32'h0 : ID_VALUE)) fail($sformatf("first read after reset returned %h", data));
      if (read_taken_cycle != first_edge + 2) begin
        fail($sformatf("first read after reset taken at cycle %0d, reset released at %0d", read_taken_cycle, reset_release_cycle));
      end
      if (write_taken_cycle != first_edge + 2) begin
        fail($sformatf("first write after reset taken at cycle %0d, reset released at %0d", write_taken_cycle, reset_release_cycle));
      end
      expect_read(ADDR_MASK0, 32'h0000_C3C3);
      expect_read(ADDR_STATUS, 32'h0);
      expect_read(ADDR_ISSUED, 32'h0);

      // restart at the first group of a tile, at full rate
      set_cores(12, 0, 100, 1);
      write_masks(16'hFFFF, 16'hFFFF);
      set_enable(1'b1);
      first = tiles_closed;
      check_contiguous = 1'b1;
      queue_tile(100, 100, 1'b1);
      queue_tile(100, 100, 1'b1);
      wait_drained();
      check_contiguous = 1'b0;
      check_tile_timing(first, 1'b1);
      check_tile_timing(first + 1, 1'b0);
      check_counters();
      set_cores(10, 1, 60, 1);
      for (int t = 0; t < 3; t++) queue_tile(150, 50, 1'b1);
      wait_cycles(400);
      consume_mode[3] = 3;
      wait_cycles(100);
    end

    // reset with credits offered while link_ready is low
    early_credit = 16'hA5A5;
    set_cores(8, 3, 100, 1);
    assert_reset(1'b0);
    wait_cycles(4);
    release_reset(1, 1'b0);
    wait_cycles(READY_AFTER_RELEASE + 2);
    early_credit = '0;

    // each held core must get exactly its buffer depth, so neither the early pulses nor the first counted one are lost
    for (int n = 0; n < NUM_CORES; n++) seen_before[n] = flits_seen[n];
    write_masks(16'hFFFF, 16'hFFFF);
    set_enable(1'b1);
    queue_tile(80, 100, 1'b1);
    wait_cycles(300);
    for (int n = 0; n < NUM_CORES; n++) begin
      if (flits_seen[n] - seen_before[n] != 8) fail($sformatf("core %0d got %0d flits on 8 credits", n, flits_seen[n] - seen_before[n]));
    end
    set_cores(8, 0, 100, 1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_tap();
    logic [63:0] out;
    logic [7:0] bist_status;
    logic [31:0] status;
    int start;
    int taken;
    int active_at;
    int done_at;
    set_cores(8, 1, 50, 1);
    start_up();

    // IDCODE after a TAP reset, then selected explicitly
    tap_reset();
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TAP reset read %h", out[31:0]));
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, out, 1'b1);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h", out[31:0]));

    // Pause-IR, Exit2-IR and capture without shift
    tap_ir_paused(IR_BYPASS, 1'b1);
    tap_dr(3, 64'h6, out);
    if (out[2:0] !== 3'b100) fail($sformatf("BYPASS through Pause-IR returned %b", out[2:0]));
    tap_no_shift(1'b1);
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after an unshifted IR update read %h", out[31:0]));
    tap_no_shift(1'b0);
    tap_ir_paused(IR_BYPASS, 1'b0);
    tap_dr(3, 64'h6, out);
    if (out[2:0] !== 3'b100) fail($sformatf("code 1100 from Exit2-IR did not select BYPASS: %b", out[2:0]));

    // BYPASS and an unlisted code
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h0B5, out);
    if (out[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS returned %b", out[8:0]));
    tap_ir(4'h5);
    tap_dr(9, 64'h14A, out);
    if (out[8:0] !== {8'h4A, 1'b0}) fail($sformatf("unlisted instruction returned %b", out[8:0]));

    // BIST refused during traffic
    write_masks(16'hFFFF, 16'hFFFF);
    set_enable(1'b1);
    for (int t = 0; t < 3; t++) queue_tile(200, 60, 1'b1);
    wait_cycles(300);
    tap_bist_select(1'b1);
    wait_cycles(10);
    read_status(status);
    if (status[6] !== 1'b0) fail("BIST started during traffic");
    expect_read(ADDR_ERROR, 32'h2, 32'h2);
    tap_bist_status(bist_status);
    if (bist_status !== 8'h80) fail($sformatf("BIST_STATUS %b after a refused start", bist_status));
    tap_bist_select(1'b0);
    wait_drained();
    check_counters();
    clear_errors();
    expect_read(ADDR_ERROR, 32'h0);

    // BIST refused in test mode
    set_enable(1'b0);
    tap_scan_mode(1'b1);
    wait_cycles(5);
    tap_bist_select(1'b1);
    wait_cycles(10);
    expect_read(ADDR_ERROR, 32'h2);
    expect_read(ADDR_STATUS, 32'h0, 32'h40);
    tap_bist_select(1'b0);
    tap_scan_mode(1'b0);
    clear_errors();

    // BIST run with the block idle, ENABLE set during the run
    taken = groups_taken;
    tap_bist_select(1'b1);
    wait_bist(active_at, done_at);
    if (active_at < 0) fail("BIST not active with the block idle");
    if (done_at < 0 || done_at - active_at < BIST_CYCLES - 10 || done_at - active_at > BIST_CYCLES + 10) begin
      fail($sformatf("BIST active read at cycle %0d, done at %0d, expected %0d apart", active_at, done_at, BIST_CYCLES));
    end
    bist_running = 1'b1;
    queue_tile(20, 100, 1'b1);
    set_enable(1'b1);
    expect_read(ADDR_CTRL, 32'h1);
    tap_bist_status(bist_status);
    if (bist_status !== 8'h7F) fail($sformatf("BIST_STATUS %b after an idle run", bist_status));
    expect_read(ADDR_STATUS, 32'h0000_3FC0, 32'h0000_3FC0);
    wait_cycles(30);
    if (groups_taken != taken) fail("ingress took groups while BIST was active");
    tap_bist_select(1'b0);
    wait_cycles(4);
    bist_running = 1'b0;
    fill_set = 0;
    wait_drained();
    expect_read(ADDR_ERROR, 32'h4);
    expect_read(ADDR_STATUS, 32'h0000_3F80, 32'h0000_3FC0);
    clear_errors();

    // trst_n alone in mid-run: cut short, done stays 0, traffic goes on
    set_enable(1'b0);
    tap_bist_select(1'b1);
    wait_cycles(8);
    bist_running = 1'b1;
    wait_cycles(600);
    expect_read(ADDR_STATUS, 32'h0000_0040, 32'h0000_00C0);
    @(negedge clk);
    trst_n = 1'b0;
    wait_cycles(4);
    trst_n = 1'b1;
    wait_cycles(4);
    bist_running = 1'b0;
    fill_set = 0;
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_00CF);
    expect_read(ADDR_ERROR, 32'h4);
    tap_bist_status(bist_status);
    if (bist_status !== 8'h00) fail($sformatf("BIST_STATUS %b after a run cut short", bist_status));
    clear_errors();
    set_enable(1'b1);
    queue_tile(60, 50, 1'b1);
    queue_tile(60, 50, 1'b1);
    wait_drained();
    check_counters();

    // failing macros: value banks, then bitmaps
    for (int kind = 0; kind < 2; kind++) begin
      set_enable(1'b0);
      mcast_tb_pkg::value_ram_fault = kind == 0;
      mcast_tb_pkg::bitmap_ram_fault = kind == 1;
      tap_bist_select(1'b1);
      wait_bist(active_at, done_at);
      bist_running = 1'b1;
      tap_bist_status(bist_status);
      if (bist_status[5:0] !== (kind == 0 ? 6'b100100 : 6'b011011)) fail($sformatf("BIST pass flags %b with faulty %s macros", bist_status[5:0], kind == 0 ? "value" : "bitmap"));
      tap_bist_select(1'b0);
      wait_cycles(4);
      bist_running = 1'b0;
      fill_set = 0;
      clear_errors();
    end
    mcast_tb_pkg::value_ram_fault = 1'b0;
    mcast_tb_pkg::bitmap_ram_fault = 1'b0;

    // rst_n during a run cuts it short with no CONTENTS_LOST
    tap_bist_select(1'b1);
    wait_cycles(8);
    bist_running = 1'b1;
    wait_cycles(300);
    assert_reset(1'b0);
    wait_cycles(4);
    bist_running = 1'b0;
    release_reset(1, 1'b0);
    wait_cycles(READY_AFTER_RELEASE);
    check_restart();

    // trst_n released with rst_n is not seen, so the TAP must be reset again
    assert_reset(1'b1);
    wait_cycles(4);
    release_reset(0, 1'b0);
    trst_n = 1'b1;
    wait_cycles(READY_AFTER_RELEASE);
    check_restart();
    tap_reset();
    tap_bist_select(1'b1);
    wait_cycles(10);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_ERROR, 32'h0);
    tap_bist_select(1'b0);

    // after rst_n alone the TAP must be reset again before BIST
    tap_bist_select(1'b0);
    tap_bist_select(1'b1);
    wait_cycles(10);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_ERROR, 32'h0);
    tap_bist_select(1'b0);
    pulse_trst();
    tap_reset();
    tap_bist_select(1'b1);
    wait_cycles(8);
    expect_read(ADDR_STATUS, 32'h40, 32'h40);
    tap_bist_select(1'b0);
    wait_cycles(8);
    expect_read(ADDR_ERROR, 32'h4);
    clear_errors();
    write_masks(16'h0F0F, 16'hF0F0);
    set_enable(1'b1);
    queue_tile(30, 90, 1'b1);
    queue_tile(30, 90, 1'b1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    set_cores(31, 0, 100, 1);
    start_up();
    axi_response_delay = 4;

    // reset values
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_LINK_ERR, 32'h0);
    expect_read(ADDR_MASK0, 32'h0);
    expect_read(ADDR_MASK1, 32'h0);
    expect_read(ADDR_ISSUED, 32'h0);
    for (int n = 0; n < NUM_CORES; n++) expect_read(ADDR_STALL + 12'(4 * n), 32'h0);

    // RW with strobes
    axi_write(ADDR_MASK0, 32'hFFFF_FFFF);
    expect_read(ADDR_MASK0, 32'h0000_FFFF);
    axi_write(ADDR_MASK0, 32'h1234_5678, 4'h1);
    expect_read(ADDR_MASK0, 32'h0000_FF78);
    axi_write(ADDR_MASK0, 32'h1234_5678, 4'h2);
    expect_read(ADDR_MASK0, 32'h0000_5678);
    axi_write(ADDR_MASK0, 32'hFFFF_FFFF, 4'hC);
    expect_read(ADDR_MASK0, 32'h0000_5678);
    axi_write(ADDR_MASK1, 32'hABCD_9ABC, 4'h3);
    expect_read(ADDR_MASK1, 32'h0000_9ABC);
    axi_write(ADDR_MASK1, 32'h0000_0000, 4'h2);
    expect_read(ADDR_MASK1, 32'h0000_00BC);
    axi_write(ADDR_MASK1, 32'h0000_5555, 4'h1);
    expect_read(ADDR_MASK1, 32'h0000_0055);
    axi_write(ADDR_MASK1, 32'h0000_00BC, 4'h1);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_read(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h1);
    expect_read(ADDR_CTRL, 32'h1);
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'hF);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_MASK0, 32'h0000_5678);

    // RO registers and unlisted addresses ignore writes
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_CAPS, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_COUNT0, 32'hFFFF_FFFF);
    axi_write(ADDR_COUNT1, 32'hFFFF_FFFF);
    axi_write(ADDR_ISSUED, 32'hFFFF_FFFF);
    axi_write(ADDR_STALL + 12'h01C, 32'hFFFF_FFFF);
    foreach (unlisted[i]) axi_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) expect_read(unlisted[i], 32'h0);
    check_restart();
    expect_read(ADDR_ISSUED, 32'h0);
    expect_read(ADDR_STALL + 12'h01C, 32'h0);
    expect_read(ADDR_MASK0, 32'h0000_5678);
    expect_read(ADDR_MASK1, 32'h0000_00BC);
    expect_read(ADDR_CTRL, 32'h0);

    // address and data offered apart are taken together
    for (int order = 0; order < 2; order++) begin
      axi_edge();
      s_axi_awaddr = ADDR_MASK0;
      s_axi_wdata = order ? 32'h0000_1357 : 32'h0000_2468;
      s_axi_wstrb = 4'hF;
      if (order) s_axi_awvalid = 1'b1;
      else s_axi_wvalid = 1'b1;
      repeat (4) axi_edge();
      if (s_axi_awready !== 1'b0) fail("write taken with one valid only");
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      axi_write_held(ADDR_MASK0);
      expect_read(ADDR_MASK0, order ? 32'h0000_1357 : 32'h0000_2468);
    end
    axi_write(ADDR_MASK0, 32'h0000_5678);

    // a write and a read of one register in the same cycle
    for (int i = 0; i < 3; i++) begin
      value = $urandom;
      axi_response_delay = 0;
      fork
        axi_write(ADDR_MASK1, value);
        axi_read(ADDR_MASK1, data);
      join
      if (write_taken_cycle == read_taken_cycle && data !== {16'h0, mask_before_last_write}) begin
        fail($sformatf("read in the cycle of a write returned %h, expected the old %h", data, mask_before_last_write));
      end
      mask_before_last_write = value[15:0];
      expect_read(ADDR_MASK1, {16'h0, value[15:0]});
    end
    axi_response_delay = 4;

    // LINK_ERR on a 32nd credit, W1C by byte strobes
    extra_credits[0] = 1;
    extra_credits[9] = 1;
    wait_cycles(8);
    expect_read(ADDR_LINK_ERR, 32'h0000_0201);
    expect_read(ADDR_ERROR, 32'h8);
    axi_write(ADDR_LINK_ERR, 32'h0000_FFFF, 4'h1);
    expect_read(ADDR_LINK_ERR, 32'h0000_0200);
    axi_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_read(ADDR_ERROR, 32'h8);
    axi_write(ADDR_LINK_ERR, 32'h0000_0000, 4'h2);
    expect_read(ADDR_LINK_ERR, 32'h0000_0200);
    axi_write(ADDR_LINK_ERR, 32'h0000_FF00, 4'h2);
    expect_read(ADDR_LINK_ERR, 32'h0);
    expect_read(ADDR_ERROR, 32'h0);
    extra_credits[15] = 1;
    wait_cycles(8);
    expect_read(ADDR_LINK_ERR, 32'h0000_8000);
    axi_write(ADDR_LINK_ERR, 32'h0000_7FFF);
    expect_read(ADDR_LINK_ERR, 32'h0000_8000);
    axi_write(ADDR_LINK_ERR, 32'h0000_8000);

    // ISSUED, COUNTn and STATUS while sets wait behind a held core
    write_masks(16'h0004, 16'h0004);
    for (int n = 0; n < NUM_CORES; n++) core_depth[n] = 31;
    consume_mode[2] = 3;
    set_enable(1'b1);
    queue_tile(70, 100, 1'b1);
    queue_tile(37, 30, 1'b1);
    wait_state(1, SET_FULL);
    expect_read(ADDR_STATUS, {26'h0, 1'b0, 1'b0, SET_FULL, SET_DRAINING});
    expect_read(ADDR_COUNT0, 70);
    expect_read(ADDR_COUNT1, 37);
    axi_read(ADDR_STALL + 12'h008, data);
    wait_cycles(30);
    axi_read(ADDR_STALL + 12'h008, value);
    if (value <= data) fail($sformatf("STALL[2] did not count while core 2 held its flits: %0d then %0d", data, value));
    axi_read(ADDR_ISSUED, data);
    if (data >= 70 || data == 0) fail($sformatf("ISSUED reads %0d with core 2 holding the set", data));
    consume_mode[2] = 0;
    wait_drained();
    expect_read(ADDR_COUNT0, 0);
    expect_read(ADDR_COUNT1, 0);
    expect_read(ADDR_STATUS, 32'h0);
    check_counters();

    // fill and drain pointers after an odd number of tiles
    queue_tile(5, 40, 1'b1);
    wait_drained();
    expect_read(ADDR_STATUS, 32'h30);
    queue_tile(5, 40, 1'b1);
    wait_drained();
    expect_read(ADDR_STATUS, 32'h0);
    check_counters();
  endtask

  // The plusargs are read here, ahead of the clock's first edge, and the seed is set in the
  // process that draws the stimulus.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($urandom(seed));
    mask_shadow[0] = '0;
    mask_shadow[1] = '0;
    for (int n = 0; n < NUM_CORES; n++) begin
      core_depth[n] = 8;
      core_used[n] = 0;
      core_pending[n] = 0;
      consume_mode[n] = 0;
      consume_pct[n] = 100;
      consume_period[n] = 1;
      extra_credits[n] = 0;
      pause_from[n] = 0;
      pause_to[n] = 0;
      release_one[n] = 1'b0;
      flit_due[n] = 0;
      core_ready_seen[n] = 1'b0;
      core_mid_tile[n] = 1'b0;
      flits_seen[n] = 0;
    end
    #2;
    case (test_name)
      "workload": test_workload();
      "random": test_random(30);
      "slow": test_slow();
      "short": test_short();
      "back_to_back": test_back_to_back();
      "switch": test_switch();
      "latency": test_latency();
      "limits": test_limits();
      "reset": test_reset();
      "tap": test_tap();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    for (int n = 0; n < NUM_CORES; n++) flits_total += flits_seen[n];
    $display("%0d groups taken, %0d tiles stored, %0d flits checked in %0d cycles", groups_taken, tiles_closed, flits_total, cycle);
    finish_run();
  end

endmodule
