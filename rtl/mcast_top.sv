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


  // CLOCKS AND RESET
  logic rst_sync_n;
  logic axi_clk;
  logic test_mode;
  logic reset_hold;

  mcast_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // The AXI gate has no reset term, so capture never runs that domain at the core rate.
  mcast_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign reset_hold = !rst_sync_n && !test_mode;

  // CONTROL AND TEST
  logic                 ctrl_enable;
  logic [MASK_W-1:0]    mask0;
  logic [MASK_W-1:0]    mask1;
  logic [1:0]           set0_state;
  logic [1:0]           set1_state;
  logic [9:0]           set0_count;
  logic [9:0]           set1_count;
  logic                 fill_set;
  logic                 drain_set;
  logic                 issued;
  logic [NUM_CORES-1:0] stall;
  logic                 overflow;
  logic [NUM_CORES-1:0] credit_err;
  logic                 bist_allowed;
  logic                 bist_active;
  logic                 bist_done;
  logic [5:0]           bist_pass;
  logic                 bist_refused;
  logic                 bist_end;
  logic                 bist_ram_enable;
  logic                 bist_ram_write;
  logic [7:0]           bist_ram_address;
  logic                 bist_ram_data;
  logic [511:0]         value_read_data;
  logic [63:0]          bitmap_read_data;

  mcast_axi_regs u_axi_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_sync_n),
    .axi_phase     (axi_phase),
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
    .ctrl_enable   (ctrl_enable),
    .mask0         (mask0),
    .mask1         (mask1),
    .set0_state    (set0_state),
    .set1_state    (set1_state),
    .fill_set      (fill_set),
    .drain_set     (drain_set),
    .set0_count    (set0_count),
    .set1_count    (set1_count),
    .issued        (issued),
    .stall         (stall),
    .overflow      (overflow),
    .credit_err    (credit_err),
    .test_mode     (test_mode),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_refused  (bist_refused),
    .bist_end      (bist_end)
  );

  // act_ready is registered and still high in the first cycle in which ENABLE
  // reads 0, so a grant waits for it to fall to keep that cycle's group out.
  // An EMPTY set can be claimed by a tile that is still in the ingress stages.
  logic [1:0] set_claimed;

  assign bist_allowed = !ctrl_enable && !act_ready && (set0_state == 2'd0) && (set1_state == 2'd0)
                        && (set_claimed == 2'b00);

  mcast_test u_test (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_allowed     (bist_allowed),
    .test_mode        (test_mode),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_refused     (bist_refused),
    .bist_end         (bist_end),
    .bist_ram_enable  (bist_ram_enable),
    .bist_ram_write   (bist_ram_write),
    .bist_ram_address (bist_ram_address),
    .bist_ram_data    (bist_ram_data),
    .value_read_data  (value_read_data),
    .bitmap_read_data (bitmap_read_data)
  );

  // INGRESS AND COMPACTOR
  logic                drain_start;
  logic                drain_done;
  logic                drain_id;
  logic                drain_near_end;
  logic                fill_close;
  logic                group_valid;
  logic                group_first;
  logic                group_set;
  logic                group_close;
  logic [BITMAP_W-1:0] group_bitmap;
  logic [COUNT_W-1:0]  group_count;
  logic [VALUES_W-1:0] group_values;

  mcast_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .act_last       (act_last),
    .ctrl_enable    (ctrl_enable),
    .bist_active    (bist_active),
    .bist_end       (bist_end),
    .set0_state     (set0_state),
    .set1_state     (set1_state),
    .fill_set       (fill_set),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .drain_id       (drain_id),
    .drain_near_end (drain_near_end),
    .fill_close     (fill_close),
    .overflow       (overflow),
    .set_claimed    (set_claimed),
    .packet_valid   (group_valid),
    .packet_first   (group_first),
    .packet_set     (group_set),
    .packet_close   (group_close),
    .packet_bitmap  (group_bitmap),
    .packet_count   (group_count),
    .packet_values  (group_values)
  );

  // PACKER
  logic         write_set;
  logic         write0_enable;
  logic [7:0]   write0_address;
  logic [127:0] write0_data;
  logic         write1_enable;
  logic [7:0]   write1_address;
  logic [127:0] write1_data;
  logic         bitmap_write_enable;
  logic [7:0]   bitmap_write_address;
  logic [31:0]  bitmap_write_data;
  logic         stored;
  logic         stored_set;
  logic         fill_done;
  logic         fill_done_set;
  logic [31:0]  first_word;
  logic [8:0]   closing_index;
  logic         tail_mark;

  mcast_packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .packet_valid         (group_valid),
    .packet_set           (group_set),
    .packet_close         (group_close),
    .packet_bitmap        (group_bitmap),
    .packet_count         (group_count),
    .packet_values        (group_values),
    .bist_end             (bist_end),
    .write_set            (write_set),
    .write0_enable        (write0_enable),
    .write0_address       (write0_address),
    .write0_data          (write0_data),
    .write1_enable        (write1_enable),
    .write1_address       (write1_address),
    .write1_data          (write1_data),
    .bitmap_write_enable  (bitmap_write_enable),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .stored               (stored),
    .stored_set           (stored_set),
    .fill_done            (fill_done),
    .fill_done_set        (fill_done_set),
    .first_word           (first_word),
    .closing_index        (closing_index),
    .tail_mark            (tail_mark)
  );

  // SET CONTROL
  logic [MASK_W-1:0] drain_mask0;
  logic [MASK_W-1:0] drain_mask1;
  logic [TAG_W-1:0]  set0_tag;
  logic [TAG_W-1:0]  set1_tag;

  mcast_set_ctrl u_set_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .fill_close    (fill_close),
    .stored        (stored),
    .stored_first  (group_first),
    .stored_set    (stored_set),
    .fill_done     (fill_done),
    .fill_done_set (fill_done_set),
    .drain_start   (drain_start),
    .drain_done    (drain_done),
    .drain_id      (drain_id),
    .mask0         (mask0),
    .mask1         (mask1),
    .bist_end      (bist_end),
    .set0_state    (set0_state),
    .set1_state    (set1_state),
    .set0_count    (set0_count),
    .set1_count    (set1_count),
    .fill_set      (fill_set),
    .drain_set     (drain_set),
    .drain_mask0   (drain_mask0),
    .drain_mask1   (drain_mask1),
    .set0_tag      (set0_tag),
    .set1_tag      (set1_tag)
  );

  // READER
  logic [1:0]          value_read_enable;
  logic [7:0]          value_read_address0;
  logic [7:0]          value_read_address1;
  logic [1:0]          bitmap_read_enable;
  logic [7:0]          bitmap_read_address;
  logic                packet_taken;
  logic                read_valid;
  logic                read_last;
  logic [BITMAP_W-1:0] read_bitmap;
  logic [COUNT_W-1:0]  read_count;
  logic [VALUES_W-1:0] read_values;
  logic [TAG_W-1:0]    read_tag;
  logic [MASK_W-1:0]   read_mask;
  logic [NUM_CORES-1:0] backlog;

  mcast_reader u_reader (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .fill_done           (fill_done),
    .fill_done_set       (fill_done_set),
    .first_word          (first_word),
    .closing_index       (closing_index),
    .tail_mark           (tail_mark),
    .drain_set           (drain_set),
    .set0_count          (set0_count),
    .set1_count          (set1_count),
    .set0_tag            (set0_tag),
    .set1_tag            (set1_tag),
    .drain_mask0         (drain_mask0),
    .drain_mask1         (drain_mask1),
    .mask0               (mask0),
    .mask1               (mask1),
    .backlog             (backlog),
    .ctrl_enable         (ctrl_enable),
    .bist_active         (bist_active),
    .bist_end            (bist_end),
    .drain_start         (drain_start),
    .drain_done          (drain_done),
    .drain_id            (drain_id),
    .drain_near_end      (drain_near_end),
    .value_read_enable   (value_read_enable),
    .value_read_address0 (value_read_address0),
    .value_read_address1 (value_read_address1),
    .bitmap_read_enable  (bitmap_read_enable),
    .bitmap_read_address (bitmap_read_address),
    .value_read_data     (value_read_data),
    .bitmap_read_data    (bitmap_read_data),
    .packet_taken        (packet_taken),
    .packet_valid        (read_valid),
    .packet_last         (read_last),
    .packet_bitmap       (read_bitmap),
    .packet_count        (read_count),
    .packet_values       (read_values),
    .packet_tag          (read_tag),
    .packet_mask         (read_mask)
  );

  // SRAM INPUT SELECTION
  logic [5:0]   ram_enable;
  logic [5:0]   ram_write;
  logic [47:0]  ram_address;
  logic [127:0] value0_data;
  logic [127:0] value1_data;
  logic [31:0]  bitmap_data;

  mcast_sram_mux u_sram_mux (
    .bist_active          (bist_active),
    .bist_ram_enable      (bist_ram_enable),
    .bist_ram_write       (bist_ram_write),
    .bist_ram_address     (bist_ram_address),
    .bist_ram_data        (bist_ram_data),
    .write_set            (write_set),
    .write0_enable        (write0_enable),
    .write0_address       (write0_address),
    .write0_data          (write0_data),
    .write1_enable        (write1_enable),
    .write1_address       (write1_address),
    .write1_data          (write1_data),
    .bitmap_write_enable  (bitmap_write_enable),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .value_read_enable    (value_read_enable),
    .value_read_address0  (value_read_address0),
    .value_read_address1  (value_read_address1),
    .bitmap_read_enable   (bitmap_read_enable),
    .bitmap_read_address  (bitmap_read_address),
    .ram_enable           (ram_enable),
    .ram_write            (ram_write),
    .ram_address          (ram_address),
    .value0_data          (value0_data),
    .value1_data          (value1_data),
    .bitmap_data          (bitmap_data)
  );

  // SET MEMORIES
  // A set gate opens for any access on its macro pins, for BIST, and in reset.
  logic set0_clk;
  logic set1_clk;

  mcast_clock_gate u_set0_clock_gate (
    .clk         (clk),
    .enable      ((|ram_enable[2:0]) || bist_active || reset_hold),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  mcast_clock_gate u_set1_clock_gate (
    .clk         (clk),
    .enable      ((|ram_enable[5:3]) || bist_active || reset_hold),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  mcast_value_ram u_set0_value0 (
    .clk        (set0_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[7:0]),
    .write_data (value0_data),
    .read_data  (value_read_data[127:0])
  );

  mcast_value_ram u_set0_value1 (
    .clk        (set0_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[15:8]),
    .write_data (value1_data),
    .read_data  (value_read_data[255:128])
  );

  mcast_bitmap_ram u_set0_bitmap (
    .clk        (set0_clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[23:16]),
    .write_data (bitmap_data),
    .read_data  (bitmap_read_data[31:0])
  );

  mcast_value_ram u_set1_value0 (
    .clk        (set1_clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[31:24]),
    .write_data (value0_data),
    .read_data  (value_read_data[383:256])
  );

  mcast_value_ram u_set1_value1 (
    .clk        (set1_clk),
    .enable     (ram_enable[4]),
    .write      (ram_write[4]),
    .address    (ram_address[39:32]),
    .write_data (value1_data),
    .read_data  (value_read_data[511:384])
  );

  mcast_bitmap_ram u_set1_bitmap (
    .clk        (set1_clk),
    .enable     (ram_enable[5]),
    .write      (ram_write[5]),
    .address    (ram_address[47:40]),
    .write_data (bitmap_data),
    .read_data  (bitmap_read_data[63:32])
  );

  // ROOT
  logic [NUM_CORES-1:0] pkt_free;
  logic                 root_valid;
  logic                 root_last;
  logic [MASK_W-1:0]    root_mask;
  logic [BITMAP_W-1:0]  root_bitmap;
  logic [COUNT_W-1:0]   root_count;
  logic [VALUES_W-1:0]  root_values;
  logic [TAG_W-1:0]     root_tag;

  mcast_root u_root (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .packet_valid  (read_valid),
    .packet_last   (read_last),
    .packet_mask   (read_mask),
    .packet_bitmap (read_bitmap),
    .packet_count  (read_count),
    .packet_values (read_values),
    .packet_tag    (read_tag),
    .packet_taken  (packet_taken),
    .pkt_free      (pkt_free),
    .root_valid    (root_valid),
    .root_last     (root_last),
    .root_mask     (root_mask),
    .root_bitmap   (root_bitmap),
    .root_count    (root_count),
    .root_values   (root_values),
    .root_tag      (root_tag),
    .issued        (issued),
    .stall         (stall),
    .backlog       (backlog)
  );

  // TREE LEVEL 1
  logic                l1_valid [2];
  logic                l1_last [2];
  logic [7:0]          l1_mask [2];
  logic [BITMAP_W-1:0] l1_bitmap [2];
  logic [COUNT_W-1:0]  l1_count [2];
  logic [VALUES_W-1:0] l1_values [2];
  logic [TAG_W-1:0]    l1_tag [2];

  for (genvar h = 0; h < 2; h++) begin : g_level1
    mcast_tree_stage #(
      .MASK_BITS (8)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .in_valid   (root_valid),
      .in_last    (root_last),
      .in_mask    (root_mask[8*h +: 8]),
      .in_bitmap  (root_bitmap),
      .in_count   (root_count),
      .in_values  (root_values),
      .in_tag     (root_tag),
      .out_valid  (l1_valid[h]),
      .out_last   (l1_last[h]),
      .out_mask   (l1_mask[h]),
      .out_bitmap (l1_bitmap[h]),
      .out_count  (l1_count[h]),
      .out_values (l1_values[h]),
      .out_tag    (l1_tag[h])
    );
  end

  // TREE LEVEL 2
  logic                l2_valid [4];
  logic                l2_last [4];
  logic [3:0]          l2_mask [4];
  logic [BITMAP_W-1:0] l2_bitmap [4];
  logic [COUNT_W-1:0]  l2_count [4];
  logic [VALUES_W-1:0] l2_values [4];
  logic [TAG_W-1:0]    l2_tag [4];

  for (genvar q = 0; q < 4; q++) begin : g_level2
    mcast_tree_stage #(
      .MASK_BITS (4)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .in_valid   (l1_valid[q/2]),
      .in_last    (l1_last[q/2]),
      .in_mask    (l1_mask[q/2][4*(q%2) +: 4]),
      .in_bitmap  (l1_bitmap[q/2]),
      .in_count   (l1_count[q/2]),
      .in_values  (l1_values[q/2]),
      .in_tag     (l1_tag[q/2]),
      .out_valid  (l2_valid[q]),
      .out_last   (l2_last[q]),
      .out_mask   (l2_mask[q]),
      .out_bitmap (l2_bitmap[q]),
      .out_count  (l2_count[q]),
      .out_values (l2_values[q]),
      .out_tag    (l2_tag[q])
    );
  end

  // PORT TILES

  mcast_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[0]),
    .pkt_last    (l2_last[0]),
    .pkt_mask    (l2_mask[0][1:0]),
    .pkt_bitmap  (l2_bitmap[0]),
    .pkt_count   (l2_count[0]),
    .pkt_values  (l2_values[0]),
    .pkt_tag     (l2_tag[0]),
    .pkt_free    (pkt_free[1:0]),
    .credit_err  (credit_err[1:0]),
    .link_valid  (link_valid[1:0]),
    .link_data   (link_data[287:0]),
    .link_bytes  (link_bytes[9:0]),
    .link_last   (link_last[1:0]),
    .link_tag    (link_tag[5:0]),
    .link_credit (link_credit[1:0]),
    .link_ready  (link_ready[1:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*0 +: TILE_CHAINS])
  );

  mcast_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[0]),
    .pkt_last    (l2_last[0]),
    .pkt_mask    (l2_mask[0][3:2]),
    .pkt_bitmap  (l2_bitmap[0]),
    .pkt_count   (l2_count[0]),
    .pkt_values  (l2_values[0]),
    .pkt_tag     (l2_tag[0]),
    .pkt_free    (pkt_free[3:2]),
    .credit_err  (credit_err[3:2]),
    .link_valid  (link_valid[3:2]),
    .link_data   (link_data[575:288]),
    .link_bytes  (link_bytes[19:10]),
    .link_last   (link_last[3:2]),
    .link_tag    (link_tag[11:6]),
    .link_credit (link_credit[3:2]),
    .link_ready  (link_ready[3:2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*1 +: TILE_CHAINS])
  );

  mcast_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[1]),
    .pkt_last    (l2_last[1]),
    .pkt_mask    (l2_mask[1][1:0]),
    .pkt_bitmap  (l2_bitmap[1]),
    .pkt_count   (l2_count[1]),
    .pkt_values  (l2_values[1]),
    .pkt_tag     (l2_tag[1]),
    .pkt_free    (pkt_free[5:4]),
    .credit_err  (credit_err[5:4]),
    .link_valid  (link_valid[5:4]),
    .link_data   (link_data[863:576]),
    .link_bytes  (link_bytes[29:20]),
    .link_last   (link_last[5:4]),
    .link_tag    (link_tag[17:12]),
    .link_credit (link_credit[5:4]),
    .link_ready  (link_ready[5:4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*2 +: TILE_CHAINS])
  );

  mcast_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[1]),
    .pkt_last    (l2_last[1]),
    .pkt_mask    (l2_mask[1][3:2]),
    .pkt_bitmap  (l2_bitmap[1]),
    .pkt_count   (l2_count[1]),
    .pkt_values  (l2_values[1]),
    .pkt_tag     (l2_tag[1]),
    .pkt_free    (pkt_free[7:6]),
    .credit_err  (credit_err[7:6]),
    .link_valid  (link_valid[7:6]),
    .link_data   (link_data[1151:864]),
    .link_bytes  (link_bytes[39:30]),
    .link_last   (link_last[7:6]),
    .link_tag    (link_tag[23:18]),
    .link_credit (link_credit[7:6]),
    .link_ready  (link_ready[7:6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*3 +: TILE_CHAINS])
  );

  mcast_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[2]),
    .pkt_last    (l2_last[2]),
    .pkt_mask    (l2_mask[2][1:0]),
    .pkt_bitmap  (l2_bitmap[2]),
    .pkt_count   (l2_count[2]),
    .pkt_values  (l2_values[2]),
    .pkt_tag     (l2_tag[2]),
    .pkt_free    (pkt_free[9:8]),
    .credit_err  (credit_err[9:8]),
    .link_valid  (link_valid[9:8]),
    .link_data   (link_data[1439:1152]),
    .link_bytes  (link_bytes[49:40]),
    .link_last   (link_last[9:8]),
    .link_tag    (link_tag[29:24]),
    .link_credit (link_credit[9:8]),
    .link_ready  (link_ready[9:8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*4 +: TILE_CHAINS])
  );

  mcast_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[2]),
    .pkt_last    (l2_last[2]),
    .pkt_mask    (l2_mask[2][3:2]),
    .pkt_bitmap  (l2_bitmap[2]),
    .pkt_count   (l2_count[2]),
    .pkt_values  (l2_values[2]),
    .pkt_tag     (l2_tag[2]),
    .pkt_free    (pkt_free[11:10]),
    .credit_err  (credit_err[11:10]),
    .link_valid  (link_valid[11:10]),
    .link_data   (link_data[1727:1440]),
    .link_bytes  (link_bytes[59:50]),
    .link_last   (link_last[11:10]),
    .link_tag    (link_tag[35:30]),
    .link_credit (link_credit[11:10]),
    .link_ready  (link_ready[11:10]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*5 +: TILE_CHAINS])
  );

  mcast_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[3]),
    .pkt_last    (l2_last[3]),
    .pkt_mask    (l2_mask[3][1:0]),
    .pkt_bitmap  (l2_bitmap[3]),
    .pkt_count   (l2_count[3]),
    .pkt_values  (l2_values[3]),
    .pkt_tag     (l2_tag[3]),
    .pkt_free    (pkt_free[13:12]),
    .credit_err  (credit_err[13:12]),
    .link_valid  (link_valid[13:12]),
    .link_data   (link_data[2015:1728]),
    .link_bytes  (link_bytes[69:60]),
    .link_last   (link_last[13:12]),
    .link_tag    (link_tag[41:36]),
    .link_credit (link_credit[13:12]),
    .link_ready  (link_ready[13:12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*6 +: TILE_CHAINS])
  );

  mcast_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pkt_valid   (l2_valid[3]),
    .pkt_last    (l2_last[3]),
    .pkt_mask    (l2_mask[3][3:2]),
    .pkt_bitmap  (l2_bitmap[3]),
    .pkt_count   (l2_count[3]),
    .pkt_values  (l2_values[3]),
    .pkt_tag     (l2_tag[3]),
    .pkt_free    (pkt_free[15:14]),
    .credit_err  (credit_err[15:14]),
    .link_valid  (link_valid[15:14]),
    .link_data   (link_data[2303:2016]),
    .link_bytes  (link_bytes[79:70]),
    .link_last   (link_last[15:14]),
    .link_tag    (link_tag[47:42]),
    .link_credit (link_credit[15:14]),
    .link_ready  (link_ready[15:14]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS*7 +: TILE_CHAINS])
  );

  // ASSERTIONS
  no_store_in_bist: assert property (@(posedge clk) disable iff (!rst_sync_n)
    bist_active |-> !(group_valid || stored || write0_enable || write1_enable || bitmap_write_enable));

  // The closing write reaches the macros one edge after its set turns FULL.
  logic [1:0] write_state;
  logic       write_any;

  assign write_state = write_set ? set1_state : set0_state;
  assign write_any = write0_enable || write1_enable || bitmap_write_enable;

  write_to_filling_set: assert property (@(posedge clk) disable iff (!rst_sync_n)
    write_any |-> (write_state == 2'd1) || (write_state == 2'd2 && $past(fill_done) && $past(fill_done_set) == write_set));

  // A read reaches the macros one edge after it issues, when the set is
  // DRAINING, or EMPTY after its last read.
  read_of_draining_set0: assert property (@(posedge clk) disable iff (!rst_sync_n)
    (value_read_enable[0] || bitmap_read_enable[0])
    |-> (set0_state == 2'd3) || (set0_state == 2'd0 && !bitmap_read_enable[0] && $past(drain_done && !drain_id)));
  read_of_draining_set1: assert property (@(posedge clk) disable iff (!rst_sync_n)
    (value_read_enable[1] || bitmap_read_enable[1])
    |-> (set1_state == 2'd3) || (set1_state == 2'd0 && !bitmap_read_enable[1] && $past(drain_done && drain_id)));

  no_claim_in_bist: assert property (@(posedge clk) disable iff (!rst_sync_n) bist_active |-> set_claimed == 2'b00);

endmodule
