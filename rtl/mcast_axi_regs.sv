// AXI4-Lite register file with the status, error and traffic counters of the broadcaster.
module mcast_axi_regs
  import mcast_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_phase,

  // AXI4-LITE
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // CONTROL
  output logic                  ctrl_enable,
  output logic [15:0]           mask0,
  output logic [15:0]           mask1,

  // SET STATUS
  input  logic [1:0]            set0_state,
  input  logic [1:0]            set1_state,
  input  logic                  fill_set,
  input  logic                  drain_set,
  input  logic [9:0]            set0_count,
  input  logic [9:0]            set1_count,

  // EVENTS
  input  logic                  issued,
  input  logic [15:0]           stall,
  input  logic                  overflow,
  input  logic [15:0]           credit_err,

  // TEST
  input  logic                  test_mode,
  input  logic                  bist_active,
  input  logic                  bist_done,
  input  logic [5:0]            bist_pass,
  input  logic                  bist_refused,
  input  logic                  bist_end
);

  // REGISTER INDICES (byte address / 4)
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CAPS     = 10'h001;
  localparam logic [9:0] ADDR_CTRL     = 10'h002;
  localparam logic [9:0] ADDR_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_ERROR    = 10'h004;
  localparam logic [9:0] ADDR_LINK_ERR = 10'h005;
  localparam logic [9:0] ADDR_MASK0    = 10'h008;
  localparam logic [9:0] ADDR_MASK1    = 10'h009;
  localparam logic [9:0] ADDR_COUNT0   = 10'h00A;
  localparam logic [9:0] ADDR_COUNT1   = 10'h00B;
  localparam logic [9:0] ADDR_ISSUED   = 10'h00C;
  localparam logic [5:0] ADDR_STALL    = 6'h01;      // upper bits of 0x040 to 0x07C

  localparam logic [31:0] CAPS_VALUE = {4'd0, 12'(SET_PACKETS), 8'(NUM_CORES), 8'(FIFO_DEPTH)};

  // AXI WRITE CHANNEL
  logic                  write_ready;
  logic [9:0]            write_index;
  logic [15:0]           write_data;       // no writable bit above 15
  logic [1:0]            write_strobe;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;

      if (write_ready) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Address and data are registered at every axi_clk edge with no enable, to keep
  // logic off the input paths. The copy taken at the edge that raises the ready
  // outputs is the one that the handshake uses.
  always_ff @(posedge axi_clk) begin
    write_index <= s_axi_awaddr[AXI_ADDR_W-1:2];
    write_data <= s_axi_wdata[15:0];
    write_strobe <= s_axi_wstrb[1:0];
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = 2'b00;

  // WRITE COMMIT IN CLK DOMAIN
  // write_ready lasts two clk cycles, and only the second ends with the handshake edge.
  logic                  commit;
  logic [15:0]           write_bits;

  assign commit = write_ready && axi_phase;
  assign write_bits = {write_data[15:8] & {8{write_strobe[1]}}, write_data[7:0] & {8{write_strobe[0]}}};

  // CTRL AND MASKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      mask0 <= '0;
      mask1 <= '0;
    end else if (commit) begin
      if (write_index == ADDR_CTRL && write_strobe[0]) begin
        ctrl_enable <= write_data[0];
      end

      if (write_index == ADDR_MASK0) begin
        if (write_strobe[0]) begin
          mask0[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          mask0[15:8] <= write_data[15:8];
        end
      end

      if (write_index == ADDR_MASK1) begin
        if (write_strobe[0]) begin
          mask1[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          mask1[15:8] <= write_data[15:8];
        end
      end
    end
  end

  // STICKY ERRORS
  // A pulse in the same cycle as its W1C clear keeps the bit set.
  logic                  overflow_error;
  logic                  refused_error;
  logic                  lost_error;
  logic [15:0]           link_error;
  logic [2:0]            error_clear;
  logic [15:0]           link_clear;

  assign error_clear = (commit && write_index == ADDR_ERROR) ? write_bits[2:0] : 3'b000;
  assign link_clear = (commit && write_index == ADDR_LINK_ERR) ? write_bits : 16'h0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_error <= 1'b0;
      refused_error <= 1'b0;
      lost_error <= 1'b0;
      link_error <= '0;
    end else begin
      overflow_error <= (overflow_error && !error_clear[0]) || overflow;
      refused_error <= (refused_error && !error_clear[1]) || bist_refused;
      lost_error <= (lost_error && !error_clear[2]) || bist_end;
      link_error <= (link_error & ~link_clear) | credit_err;
    end
  end

  // TRAFFIC COUNTERS
  // The event inputs are registered first. Each counter is split at bit 16,
  // and the upper half takes its carry from a registered flag that the lower
  // half reads all ones, so no carry runs through 32 bits in one cycle.
  logic                  issued_event;
  logic [15:0]           stall_event;
  logic [31:0]           issued_count;
  logic                  issued_low_full;
  logic [31:0]           stall_count [NUM_CORES];
  logic [NUM_CORES-1:0]  stall_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_event <= 1'b0;
      stall_event <= '0;
      issued_count <= '0;
      issued_low_full <= 1'b0;
    end else begin
      issued_event <= issued;
      stall_event <= stall;
      issued_count[15:0] <= issued_count[15:0] + 16'(issued_event);
      issued_count[31:16] <= issued_count[31:16] + 16'(issued_event && issued_low_full);
      issued_low_full <= issued_event ? (issued_count[15:0] == 16'hFFFE) : (issued_count[15:0] == 16'hFFFF);
    end
  end

  for (genvar core = 0; core < NUM_CORES; core++) begin : g_stall
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_count[core] <= '0;
        stall_low_full[core] <= 1'b0;
      end else begin
        stall_count[core][15:0] <= stall_count[core][15:0] + 16'(stall_event[core]);
        stall_count[core][31:16] <= stall_count[core][31:16] + 16'(stall_event[core] && stall_low_full[core]);
        stall_low_full[core] <= stall_event[core] ? (stall_count[core][15:0] == 16'hFFFE)
                                                  : (stall_count[core][15:0] == 16'hFFFF);
      end
    end
  end

  // AXI READ CHANNEL
  logic                  read_ready;
  logic [9:0]            read_index;
  logic [31:0]           read_value;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid;

      if (read_ready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    read_index <= s_axi_araddr[AXI_ADDR_W-1:2];
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rresp = 2'b00;

  // READ MUX
  always_comb begin
    read_value = '0;

    if (read_index[9:4] == ADDR_STALL) begin
      read_value = stall_count[read_index[3:0]];
    end

    case (read_index)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CAPS:     read_value = CAPS_VALUE;
      ADDR_CTRL:     read_value[0] = ctrl_enable;
      ADDR_STATUS:   read_value[13:0] = {bist_pass, bist_done, bist_active, drain_set, fill_set, set1_state, set0_state};
      ADDR_ERROR:    read_value[3:0] = {|link_error, lost_error, refused_error, overflow_error};
      ADDR_LINK_ERR: read_value[15:0] = link_error;
      ADDR_MASK0:    read_value[15:0] = mask0;
      ADDR_MASK1:    read_value[15:0] = mask1;
      ADDR_COUNT0:   read_value[9:0] = set0_count;
      ADDR_COUNT1:   read_value[9:0] = set1_count;
      ADDR_ISSUED:   read_value = issued_count;
      default:       ;
    endcase
  end

endmodule
